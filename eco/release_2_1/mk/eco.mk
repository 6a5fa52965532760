# Release 2.1's patches in eco/ applied to a copy of the frozen sources
# The copy in build/eco is laid out like the project's root, so its file
# lists name rtl/... as the project's own do, while its design.json names
# every file from the project's root for the sign-off command. The simulator
# and synthesis commands are in tools/eco.mk.

ECO_DIR := build/eco
ECO_TREES := rtl tb model tests checks
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc')
ECO_COPIED := $(ECO_DIR)/copied
ECO_CELLS = $(sort $(wildcard $(ECO_DIR)/tb/cells/*.sv))

# Runs that the patch adds to rxl_tb, each of which must fail on release
# 2.0's RTL. ring_address is the addressing part of the ring run, which
# design.json already holds (its twelve runs are the most it may list).
ECO_RUNS := ring_address

# Bench tops that the patch adds beside rxl_tb: ECO_TOP_FILES_<top> names
# its files in the copy, and ECO_TOP_RUNS_<top> its runs (one run without
# +test= when empty). Every run of such a top counts as new.
ECO_TOPS := rxl_ring_chain_tb
ECO_TOP_FILES_rxl_ring_chain_tb := tb/rxl_tb_pkg.sv tb/rxl_ring_chain_tb.sv

# On release 2.0's RTL each new run must fail for the fault it is written
# for: every ERROR line must match its pattern here, and one must exist.
ECO_FROZEN_ERRORS_ring_address := (ring command [0-9a-f]+ \(node [0-9]+\) left as .* expected [0-9a-f]+ \(node [0-9]+\)|for node [0-9]+ returned with node [0-9]+, expected [0-9]+)$$
ECO_FROZEN_ERRORS_rxl_ring_chain_tb := (came back as [0-9a-f]+, expected node [0-9]+|ring end shows [0-9a-f]+ after edge [0-9]+, expected [0-9a-f]+|changed node [0-9]+:|of node [0-9]+ is [0-9a-f]+, expected [0-9a-f]+)

# Copy and patch
# A patch must apply with its full context (no fuzz), and may touch the
# copied folders and design.json alone. A failed patch leaves no copy. The
# stamp holds the list of patches, so that a patch taken out of eco/ makes
# a new copy too.
eco_copy_files := $(ECO_TREES:%=$(ECO_DIR)/%) $(ECO_DIR)/design.json $(ECO_COPIED)

ifneq ($(ECO_PATCHES),$(strip $(shell cat $(ECO_COPIED) 2>/dev/null)))
$(ECO_COPIED): eco-patches-changed
endif

$(ECO_COPIED): $(ECO_PATCHES) $(ECO_SOURCES) eco/copy_design.py
	@rm -rf $(eco_copy_files)
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@cp -r $(ECO_TREES) design.json $(ECO_DIR)/
	@find $(ECO_DIR) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    outside=$$(awk '/^\+\+\+ / && previous ~ /^--- / { split(previous, old); print old[2]; print $$2 } { previous = $$0 }' $$patch \
	        | grep -v '^/dev/null$$' | cut -d/ -f2 | sort -u | grep -v -x $(foreach name,$(ECO_TREES) design.json,-e $(name))); \
	    if [ -n "$$outside" ]; then echo "$$patch touches files outside the copy:" $$outside; rm -rf $(eco_copy_files); exit 1; fi; \
	    echo "applying $$patch"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/$$patch \
	        >$(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply cleanly"; \
	        rm -rf $(eco_copy_files); exit 1; }; \
	    sed 's/^/  /' $(ECO_DIR)/patch.log; \
	done
	@$(PYTHON) eco/copy_design.py $(ECO_DIR) || { rm -rf $(eco_copy_files); exit 1; }
	@echo "$(ECO_PATCHES)" >$@

eco-copy: $(ECO_COPIED)

# Reference model's tests on the patched model, whose vector cases must be
# the ones that the patch brings
eco-model: $(ECO_COPIED)
	@rm -rf $(ECO_DIR)/model_cases
	cd $(ECO_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -t .
	cd $(ECO_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m model.cases --out model_cases >/dev/null
	diff -r $(ECO_DIR)/model_cases $(ECO_DIR)/tests/cases

# Bench builds
# rxl_tb takes the bench files of the copy's design.json and the crossing
# checks, as in make sim. The frozen builds take release 2.0's RTL
# (rtl/top.f, unpatched) with the patched bench.
ECO_SIM_DIR := $(ECO_DIR)/sim
eco_bench_files = $(if $(filter rxl_tb,$(1)),$(addprefix --bench-file ,$(wildcard $(ECO_DIR)/tb/rxl_crossing_checks.sv)), \
  --no-bench $(if $(ECO_TOP_FILES_$(1)),$(addprefix --bench-file $(ECO_DIR)/,$(ECO_TOP_FILES_$(1))),--bench-file ECO_TOP_FILES_$(1)-is-empty))
eco_sources = $(PYTHON) eco/bench.py sources $(ECO_DIR)/design.json $(2) $(addprefix --cell ,$(ECO_CELLS)) $(call eco_bench_files,$(1))

$(ECO_SIM_DIR)/patched/%/built: $(ECO_COPIED)
	@rm -f $@
	$(call eco_verilate,$(@D),$*,$$($(call eco_sources,$*) || echo no-sources))
	@touch $@

$(ECO_SIM_DIR)/frozen/%/built: $(ECO_COPIED) rtl/top.f $(shell cat rtl/top.f)
	@rm -f $@
	$(call eco_verilate,$(@D),$*,$$($(call eco_sources,$*,--rtl-list rtl/top.f) || echo no-sources))
	@touch $@

eco_patched_builds := $(foreach top,rxl_tb $(ECO_TOPS),$(ECO_SIM_DIR)/patched/$(top)/built)
eco_frozen_builds := $(foreach top,rxl_tb $(ECO_TOPS),$(ECO_SIM_DIR)/frozen/$(top)/built)

# Runs
# Every entry is top&run&plusargs, with & for a space. rxl_tb runs every
# run of the copy's design.json and the further ones named.
eco_cases := +cases=$(ECO_DIR)/tests/cases
eco_top_runs = $(if $(ECO_TOP_RUNS_$(1)),$(foreach run,$(ECO_TOP_RUNS_$(1)),$(1)&$(run)&+test=$(run)&$(eco_cases)),$(1)&$(1)&$(eco_cases))
eco_other_tops = $(foreach top,$(ECO_TOPS), && printf '%s\n' $(foreach entry,$(call eco_top_runs,$(top)),'$(entry)'))

# $(1) runs of rxl_tb beside those of the copy's design.json, $(2) --only for those alone
eco_entries = entries=$$($(PYTHON) eco/bench.py runs $(ECO_DIR)/design.json $(addprefix --also ,$(1)) $(2) $(eco_other_tops)) || exit 1; \
  test -n "$$entries" || { echo "no bench run to start"; exit 1; }

# Shell variables top, run and plusargs of an entry
eco_entry = top=$${entry%%&*}; rest=$${entry\#*&}; run=$${rest%%&*}; plusargs=$$(echo "$${rest\#*&}" | tr '&' ' ')

# $(1) folder under $(ECO_SIM_DIR), $(2) simulator, $(3) command; a run passes as in make sim
define eco_run
	log=$(ECO_SIM_DIR)/$(1)/$$top/$$run.$(2).log; start=$$(date +%s.%N); \
	    $(3); code=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    $(call sim_judge,$$log)
endef

eco-sim: $(eco_patched_builds)
	@$(call eco_entries,$(SIM_RUNS) $(ECO_RUNS)); \
	status=0; total_start=$$(date +%s.%N); \
	for entry in $$entries; do \
	    $(eco_entry); \
	    $(call eco_run,patched,verilator,$(call eco_verilator_run,$(ECO_SIM_DIR)/patched/$$top,$$top)); \
	done; \
	echo "all runs: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$total_start }") s"; \
	exit $$status

# New runs on release 2.0's RTL
# Each new run must pass on the patched copy and fail on release 2.0's RTL
# with the bench's own verdict (BENCH FAIL as its last line). A run that
# passes there, crashes or stops short fails the target, and so does an
# empty list of new runs.
eco-frozen-runs:
	@test -n "$(strip $(ECO_RUNS) $(ECO_TOPS))" || { echo "eco-frozen: ECO_RUNS and ECO_TOPS name no new run"; exit 1; }

eco-frozen: eco-frozen-runs $(eco_patched_builds) $(eco_frozen_builds)
	@$(call eco_entries,$(ECO_RUNS),--only); \
	status=0; \
	for entry in $$entries; do \
	    $(eco_entry); \
	    $(call eco_run,patched,verilator,$(call eco_verilator_run,$(ECO_SIM_DIR)/patched/$$top,$$top)); \
	    log=$(ECO_SIM_DIR)/frozen/$$top/$$run.verilator.log; \
	    $(call eco_verilator_run,$(ECO_SIM_DIR)/frozen/$$top,$$top); \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	    case $$run in ring_address) pattern='$(ECO_FROZEN_ERRORS_ring_address)';; rxl_ring_chain_tb) pattern='$(ECO_FROZEN_ERRORS_rxl_ring_chain_tb)';; esac; \
	    other=$$(grep -e '^ERROR' -e '%Error' -e 'Assertion failed' $$log | grep -v -E "$$pattern" | head -n 1); \
	    if [ "$$last" = "BENCH FAIL" ] && [ -z "$$other" ] && grep -q -E "$$pattern" $$log; then \
	        echo "FAILS $$run on release 2.0's RTL, as it must: $$(grep -m 1 -e ERROR -e '%Error' $$log || echo 'no error line')"; \
	    elif [ "$$last" = "BENCH FAIL" ]; then \
	        echo "MISSED $$run on release 2.0's RTL: it fails, but not on its own fault: $${other:-no matching line}"; status=1; \
	    else \
	        echo "MISSED $$run on release 2.0's RTL: it ends with '$$last', see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# Synthesis of the patched top by the frozen script, settings and libraries
# The patch adds no register, so the registers and clock gates must keep
# the names and the count of release 2.0's netlist.
ECO_SYNTH_DIR := $(ECO_DIR)/rxl_top/synth

$(ECO_SYNTH_DIR)/rxl_top.v: $(ECO_COPIED) tools/synth.tcl constraints/rxl_top.func.sdc
	@rm -rf $(ECO_SYNTH_DIR) $(ECO_DIR)/build $(ECO_DIR)/constraints
	@mkdir -p $(ECO_DIR)/constraints $(ECO_DIR)/rxl_top
	@cp constraints/rxl_top.func.sdc $(ECO_DIR)/constraints/
	@echo "synthesis of the patched rxl_top, log in $(ECO_SYNTH_DIR)/synth.log"
	$(call eco_synthesize,$(ECO_DIR))
	@tr "\n" " " <$(ECO_SYNTH_DIR)/cell_count.txt; echo
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(ECO_SYNTH_DIR)/results.txt

eco-synth: $(ECO_SYNTH_DIR)/rxl_top.v
	@test -f build/rxl_top/synth/rxl_top.v || { echo "no netlist build/rxl_top/synth/rxl_top.v of release 2.0 to compare with"; exit 1; }
	$(PYTHON) eco/compare_registers.py build/rxl_top/synth/rxl_top.v $(ECO_SYNTH_DIR)/rxl_top.v

# Four-state reset check on the patched copy
# The RTL form reads the copy's sources and cell models. The netlist form
# reads a fixed top's final netlist with its revision's final partition
# netlists. Both take the copy's reset check bench. In the final netlists
# scan_out shows the last flop of each chain, and the demux's chains end in
# data flops that no reset sets, so +stitched leaves scan_out out there.
ECO_RESET_NETLIST ?= build/rxl_top/rev_$(REV)/ring/6_final.v
ECO_RESET_PARTITIONS ?= $(foreach level,rxl_sublink rxl_demux,$(call pnr_dir,$(level),$(REV))/6_final.v)

eco-reset-check: $(ECO_COPIED)
	$(call reset_run,patched_rtl,$$($(PYTHON) eco/bench.py sources $(ECO_DIR)/design.json --no-bench $(addprefix --cell ,$(ECO_CELLS))),,$(ECO_DIR)/checks/reset_check_tb.sv)

eco-reset-check-netlist: $(CHECKS_DIR)/cells/asap7_models.v $(ECO_COPIED)
	@case "$(REV)" in a|b) ;; *) echo "REV must be a or b"; exit 1;; esac
	@for file in $(ECO_RESET_NETLIST) $(ECO_RESET_PARTITIONS); do \
	    test -f $$file || { echo "no netlist $$file for the reset check of the fixed top"; exit 1; }; done
	@echo "fixed top $(ECO_RESET_NETLIST), partitions $(ECO_RESET_PARTITIONS)"
	$(call reset_run,patched_netlist_rev_$(REV),$(CHECK_MODELS) $(ECO_RESET_NETLIST) $(ECO_RESET_PARTITIONS),-nospecify +stitched,$(ECO_DIR)/checks/reset_check_tb.sv)

.PHONY: eco-copy eco-model eco-sim eco-frozen eco-synth eco-reset-check eco-reset-check-netlist eco-frozen-runs eco-patches-changed
