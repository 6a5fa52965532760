# The project's own checks: scan shift, reset, targets and flat timing

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_MODELS := $(CHECKS_DIR)/cells/asap7_models.v tb/cells/fakeregfile_64x64.sv tb/cells/fakeregfile_128x64.sv

ifneq ($(filter-out 1 2 3 4,$(CHECK_THREADS)),)
$(error CHECK_THREADS must be 1 to 4)
endif

$(CHECKS_DIR)/cells/asap7_models.v: checks/cell_models.py
	@$(PYTHON) checks/cell_models.py --platform $(PLATFORM_DIR) --out $@

# $(1) when it exists and $(2) is not newer
check_current = $(shell [ -f $(1) ] && ! [ $(2) -nt $(1) ] && echo $(1))

# Scan shift
# In revision A a level's netlist is its routed one once that is newer than
# the stitch, else the one written after the stitch. Revision B shifts
# revision A's chains through its own routed netlists, and its sublinks are
# revision A's. SCAN_NETLIST names another, such as a copy with a fault from
# checks/scan_faults.py. The kit's cell models are UDP tables, which
# Verilator does not take, so poppy runs the shift.
scan_rev = $(if $(filter rxl_sublink,$(1)),a,$(REV))
check_netlist = $(if $(filter b,$(call scan_rev,$(1))),build/$(1)/rev_b/6_final.v,$(or $(call check_current,build/$(1)/rev_a/6_final.v,build/$(1)/rev_a/$(1).scan.v),build/$(1)/rev_a/$(1).scan.v))
check_chains = build/$(1)/rev_a/reports/scan_chains.rpt
SCAN_NETLIST ?= $(call check_netlist,$(LEVEL))
scan_dir = $(CHECKS_DIR)/scan/$(LEVEL)$(if $(filter b,$(call scan_rev,$(LEVEL))),_rev_b)

scan-shift: $(CHECKS_DIR)/cells/asap7_models.v
	@mkdir -p $(scan_dir)
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST) for the scan shift of $(LEVEL)"; exit 1; }
	@echo "scan shift of $(LEVEL) on $(SCAN_NETLIST)$(if $(filter rxl_top,$(LEVEL)), with $(call check_netlist,rxl_sublink) and $(call check_netlist,rxl_demux))"
	@$(PYTHON) checks/scan_bench.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --chains $(call check_chains,$(LEVEL)) \
	  $(if $(filter rxl_top,$(LEVEL)),$(foreach part,rxl_sublink rxl_demux,--partition $(part) $(call check_netlist,$(part)) $(call check_chains,$(part)))) \
	  $(addprefix --model ,$(CHECK_MODELS)) --out $(scan_dir)
	@poppy sim -f $(scan_dir)/files.f --top scan_shift_tb --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps \
	  --cache $(CHECKS_DIR)/scan/cache >$(scan_dir)/sim.log 2>&1; code=$$?; \
	  grep -m 5 -i '^error' $(scan_dir)/sim.log; grep -E '^chain |^SCAN' $(scan_dir)/sim.log; \
	  if [ $$code -ne 0 ] || [ "$$(tail -n 1 $(scan_dir)/sim.log)" != "SCAN PASS" ]; then \
	    echo "scan shift of $(LEVEL) failed, log in $(scan_dir)/sim.log"; exit 1; fi

.PHONY: scan-shift

# Reset check
# The RTL runs with the bench's cell models, the synthesized netlists with
# the kit's. RESET_FILES names another RTL file list, such as one from
# checks/reset_faults.py with a register's reset dropped.
RESET_FILES ?= rtl/top.f
reset_dir := $(CHECKS_DIR)/reset
reset_netlists := $(foreach level,rxl_top rxl_sublink rxl_demux,build/$(level)/synth/$(level).v)

# $(1) name, $(2) sources, $(3) simulator options, $(4) the check's bench
# when not checks/reset_check_tb.sv
define reset_run
	@mkdir -p $(reset_dir)
	@echo "four-state reset check of rxl_top, $(1), log in $(reset_dir)/$(1).log"
	@poppy sim $(2) $(or $(4),checks/reset_check_tb.sv) --top reset_check_tb --threads $(CHECK_THREADS) --timescale 1ns/1ps $(3) \
	  --cache $(reset_dir)/cache >$(reset_dir)/$(1).log 2>&1; code=$$?; \
	  grep -m 10 -i '^error' $(reset_dir)/$(1).log; grep -E '^(ring read|after reset|RESET)' $(reset_dir)/$(1).log; \
	  if [ $$code -ne 0 ] || [ "$$(tail -n 1 $(reset_dir)/$(1).log)" != "RESET PASS" ]; then \
	    echo "reset check of the $(1) failed"; exit 1; fi
endef

reset-check:
	$(call reset_run,rtl,-f $(RESET_FILES) $(sort $(wildcard tb/cells/*.sv)))

reset-check-netlist: $(CHECKS_DIR)/cells/asap7_models.v $(reset_netlists)
	$(call reset_run,netlist,$(CHECK_MODELS) $(reset_netlists),-nospecify)

.PHONY: reset-check reset-check-netlist

# Targets that sign-off does not measure, on the final DEF once it is newer
# than the placed one. TARGETS_DEF names another layout.
targets:
	@$(PYTHON) checks/targets.py --level $(LEVEL) --rev $(if $(filter rxl_sublink,$(LEVEL)),a,$(REV)) --results $(this_dir) --platform $(PLATFORM_DIR) \
	  $(if $(TARGETS_DEF),--def $(TARGETS_DEF)) $(if $(filter rxl_top,$(LEVEL)),$(addprefix --lef ,$(filter %.lef,$(call pnr_views,$(REV)))))

# Faults that the targets check must catch, each written into a copy of the
# level's placement (the channel fault into the top's). The check must fail
# on every copy and pass on the placement itself. TARGET_FAULTS_SKIP names
# faults not to run, such as channel where no top is placed.
TARGET_FAULTS_SKIP ?=
target_faults_rev = $(if $(filter rxl_sublink,$(LEVEL)),a,$(REV))

target-faults:
	@$(PYTHON) checks/target_faults.py --run --level $(LEVEL) --rev $(target_faults_rev) --results $(this_dir) --platform $(PLATFORM_DIR) \
	  --top-results $(call pnr_dir,rxl_top,$(target_faults_rev)) $(addprefix --top-lef ,$(filter %.lef,$(call pnr_views,$(target_faults_rev)))) \
	  $(addprefix --skip ,$(TARGET_FAULTS_SKIP)) --out $(CHECKS_DIR)/target_faults/$(LEVEL)_rev_$(target_faults_rev)

.PHONY: targets target-faults

# Flat timing of rxl_top across its partitions
# It reads every level's routed netlist and parasitics once all are newer
# than the placement, and until then the placed DEFs with parasitics
# estimated from placement. FLAT_SDC_DIR names other constraints, and
# FLAT_TOP_DIR another routed top, such as the functional ECO's.
flat_dir = $(CHECKS_DIR)/flat/rev_$(REV)
flat_dirs = $(foreach level,rxl_sublink rxl_demux rxl_top,$(call pnr_dir,$(level),$(REV)))
flat_routed = $(if $(strip $(foreach dir,$(flat_dirs),$(if $(and $(call check_current,$(dir)/6_final.v,$(dir)/4_place.def),$(wildcard $(dir)/6_final.spef)),,no))),,yes)
FLAT_STAGE ?= $(if $(flat_routed),routed,placed)
FLAT_SDC_DIR ?= constraints
flat_level_dir = $(if $(and $(filter rxl_top,$(1)),$(FLAT_TOP_DIR)),$(FLAT_TOP_DIR),$(call pnr_dir,$(1),$(REV)))
flat_file = $(if $(filter routed,$(FLAT_STAGE)),$(call flat_level_dir,$(1))/6_final.$(2),$(flat_dir)/$(1).$(2))
flat_spefs = rxl_top $(call flat_file,rxl_top,spef) $(foreach index,0 1 2 3,u_sublink$(index) $(call flat_file,rxl_sublink,spef)) u_demux $(call flat_file,rxl_demux,spef)

flat-timing:
	@mkdir -p $(flat_dir)
	@$(if $(filter placed,$(FLAT_STAGE)),$(foreach level,rxl_sublink rxl_demux rxl_top, \
	  echo "placed netlist and estimated parasitics of $(level), log in $(flat_dir)/estimate_$(level).log"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(call pnr_dir,$(level),$(REV))/4_place.def \
	  SPEF_FILE=$(flat_dir)/$(level).spef NETLIST_FILE=$(flat_dir)/$(level).v \
	  PARTITION_LEFS="$(if $(filter rxl_top,$(level)),$(filter %.lef,$(call pnr_views,$(REV))))" \
	  PARTITION_LIBS="$(if $(filter rxl_top,$(level)),$(filter %.lib,$(call pnr_views,$(REV))))" \
	  laypnr -threads $(CHECK_THREADS) -no_splash -exit -log $(flat_dir)/estimate_$(level).log checks/flat_estimate.tcl >/dev/null \
	  || { tail -5 $(flat_dir)/estimate_$(level).log; exit 1; };),true)
	@for session in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  echo "flat timing, $$mode mode at $$corner, report in $(flat_dir)/$${mode}_$$corner.rpt"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner FLAT_STAGE=$(FLAT_STAGE) SDC_DIR=$(FLAT_SDC_DIR) REPORT_FILE=$(flat_dir)/$${mode}_$$corner.rpt \
	  FLAT_NETLISTS="$(foreach level,rxl_top rxl_sublink rxl_demux,$(call flat_file,$(level),v))" FLAT_SPEFS="$(flat_spefs)" \
	  laypnr -threads $(CHECK_THREADS) -no_splash -exit -log $(flat_dir)/$${mode}_$$corner.log checks/flat_timing.tcl \
	    >$(flat_dir)/$${mode}_$$corner.out 2>&1 || grep -m 3 -E 'ERROR|Error' $(flat_dir)/$${mode}_$$corner.out; \
	done
	@$(PYTHON) checks/flat_judge.py --dir $(flat_dir) --rev $(REV) --stage $(FLAT_STAGE)

.PHONY: flat-timing
