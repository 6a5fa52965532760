# Functional ECO of release 1.1: the patches in eco/ applied to a copy of the
# frozen sources. The copy in build/eco is laid out like the project's root,
# so its file lists name rtl/... as the project's own do, while its
# design.json names every file from the project's root for the sign-off
# command. The simulator and synthesis commands are in tools/eco.mk.

ECO_DIR := build/eco
ECO_TREES := rtl tb model tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc')
ECO_COPIED := $(ECO_DIR)/copied
ECO_RUN := seq_errors

# Copy and patch
# A patch must apply with its full context (no fuzz). Offsets are allowed,
# because the bench can grow elsewhere. A failed patch leaves no copy behind.
$(ECO_COPIED): $(ECO_PATCHES) $(ECO_SOURCES) eco/copy_design.py
	@rm -rf $(ECO_TREES:%=$(ECO_DIR)/%) $(ECO_DIR)/design.json $@
	@mkdir -p $(ECO_DIR)
	@cp -r $(ECO_TREES) design.json $(ECO_DIR)/
	@rm -rf $(ECO_DIR)/model/__pycache__
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/$$patch \
	        >$(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply cleanly"; \
	        rm -rf $(ECO_TREES:%=$(ECO_DIR)/%) $(ECO_DIR)/design.json; exit 1; }; \
	    sed 's/^/  /' $(ECO_DIR)/patch.log; \
	done
	@python3 eco/copy_design.py $(ECO_DIR)
	@touch $@

eco-copy: $(ECO_COPIED)

# Reference model's tests on the patched model, whose vector cases must be
# the ones the patch brings
eco-model: $(ECO_COPIED)
	cd $(ECO_DIR) && python3 -m unittest discover -s model -t .
	cd $(ECO_DIR) && python3 -m model.cases --out cases.check >/dev/null
	diff -r $(ECO_DIR)/cases.check $(ECO_DIR)/tests/cases
	@rm -rf $(ECO_DIR)/cases.check $(ECO_DIR)/model/__pycache__

# Sources and runs as the copy's design.json names them, from the project's
# root, and the ECO's directed run besides. A run's plusargs travel with &
# for a space.
eco_design = python3 -c 'import json; d = json.load(open("$(ECO_DIR)/design.json")); print(" ".join($(1)))'
eco_runs = python3 -c 'import json; d = json.load(open("$(ECO_DIR)/design.json")); \
    print("\n".join(p.replace(" ", "&") for p in d["bench"]["plusargs"] + ["+test=$(ECO_RUN) +cases=$(ECO_DIR)/tests/cases"]))'
ECO_CELLS = $(sort $(wildcard $(ECO_DIR)/tb/cells/*.sv))

# A run passes as in make sim
define eco_bench_runs
	@status=0; total_start=$$(date +%s.%N); \
	for plusargs in $$($(eco_runs)); do \
	    plusargs=$$(echo "$$plusargs" | tr '&' ' '); run=$$(echo "$$plusargs" | sed 's/^+test=\([^ ]*\).*/\1/'); \
	    log=$(1)/$$run.$(2).log; start=$$(date +%s.%N); \
	    $(3); code=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    $(call sim_judge,$$log); \
	done; \
	echo "all runs: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$total_start }") s"; \
	exit $$status
endef

# Bench on the patched copy, two-state and four-state
ECO_BENCH_DIR := $(ECO_DIR)/bench

$(call eco_verilator_binary,$(ECO_BENCH_DIR)): $(ECO_COPIED)
	$(call eco_verilate,$(ECO_BENCH_DIR),$$($(call eco_design,d["files"] + d["bench"]["files"])) $(ECO_CELLS))

eco-sim: $(call eco_verilator_binary,$(ECO_BENCH_DIR))
	$(call eco_bench_runs,$(ECO_BENCH_DIR),verilator,$(call eco_verilator_run,$(ECO_BENCH_DIR)))

eco-sim-poppy: $(ECO_COPIED)
	@mkdir -p $(ECO_BENCH_DIR)/poppy
	$(call eco_bench_runs,$(ECO_BENCH_DIR),poppy,$(call eco_poppy_run,$(ECO_BENCH_DIR),$$($(call eco_design,d["files"] + d["bench"]["files"])) $(ECO_CELLS)))

# The patched bench's directed run on the frozen RTL. It must fail, and on
# SEQ_ERRORS alone, so that the run is seen to tell release 1.1 from 1.0.
ECO_FROZEN_DIR := $(ECO_DIR)/frozen

$(call eco_verilator_binary,$(ECO_FROZEN_DIR)): $(ECO_COPIED) rtl/top.f $(shell cat rtl/top.f)
	$(call eco_verilate,$(ECO_FROZEN_DIR),$(shell cat rtl/top.f) $$($(call eco_design,d["bench"]["files"])) $(ECO_CELLS))

eco-frozen: $(call eco_verilator_binary,$(ECO_FROZEN_DIR))
	@plusargs="+test=$(ECO_RUN) +cases=$(ECO_DIR)/tests/cases"; log=$(ECO_FROZEN_DIR)/$(ECO_RUN).verilator.log; \
	$(call eco_verilator_run,$(ECO_FROZEN_DIR)); \
	grep -e '^ERROR' -e '^BENCH' -e '%Error' -e 'Assertion failed' $$log; \
	last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	if [ "$$last" != "BENCH FAIL" ]; then \
	    echo "eco-frozen: FAIL, the run $(ECO_RUN) ends with '$$last' on the frozen RTL, where it must fail"; exit 1; \
	elif ! grep -q '^ERROR: cycle [0-9]*: SEQ_ERRORS reads' $$log \
	     || grep -e '^ERROR' -e '%Error' -e 'Assertion failed' $$log | grep -v -q '^ERROR: cycle [0-9]*: SEQ_ERRORS reads'; then \
	    echo "eco-frozen: FAIL, the run $(ECO_RUN) fails on the frozen RTL, but not on SEQ_ERRORS alone"; exit 1; \
	fi; \
	echo "eco-frozen: pass, the run $(ECO_RUN) fails on the frozen RTL, on SEQ_ERRORS alone"

# Synthesis of the patched top by the frozen script, settings and libraries.
# Its registers must keep the names that the frozen netlist gives them.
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
	@test -f build/rxl_top/synth/rxl_top.v || { echo "no frozen netlist build/rxl_top/synth/rxl_top.v to compare with"; exit 1; }
	python3 eco/compare_registers.py build/rxl_top/synth/rxl_top.v $(ECO_SYNTH_DIR)/rxl_top.v

.PHONY: eco-copy eco-model eco-sim eco-sim-poppy eco-frozen eco-synth
