# Top-level testbench in Verilator (make sim) and in Poppy, four-state (make sim-poppy)

SIM_FILE_LIST ?= rtl/top.f
SIM_RUNS ?= workload replay_latency skew short_packets replay credits realign core_reset ring vectors light_load idle_link idle ring_reset seq_errors ring_address \
    ready_credit ready_credit_skew marker_data marker_training config_write ring_reset_realign write_sweep marker_spread group_slip
# Runs that fail on the current RTL, kept out of make sim and CI and run by
# make sim-misses, which fails while any of them fails
SIM_MISSES ?= marker_ambiguous
SIM_PERIOD_NS := 0.8888
SIM_DIR := build/bench
# rxl_reset_skew.sv forces a net inside the design, so it stays out of the
# sign-off command's bench, which also runs on netlists
SIM_TB_FILES := $(sort $(wildcard tb/cells/*.sv)) tb/rxl_tb_pkg.sv tb/rxl_tb.sv tb/rxl_crossing_checks.sv tb/rxl_reset_skew.sv
SIM_RTL_FILES = $(shell cat $(SIM_FILE_LIST))
SIM_BIN := $(SIM_DIR)/verilator/Vrxl_tb

# The ring of twelve: twelve ring nodes chained, a bench top of its own with
# one run, which make sim and make sim-poppy run after rxl_tb's runs
SIM_CHAIN_TOP := rxl_ring_chain_tb
SIM_CHAIN_FILES = $(SIM_RTL_FILES) $(sort $(wildcard tb/cells/*.sv)) tb/rxl_tb_pkg.sv tb/rxl_ring_chain_tb.sv
SIM_CHAIN_BIN := $(SIM_DIR)/$(SIM_CHAIN_TOP)/V$(SIM_CHAIN_TOP)

# A run passes when the bench's last line (the simulator's own report lines
# start with "- ") is BENCH PASS and nothing failed or crashed on the way.
define sim_judge
	last=$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1); then \
	    echo "PASS  $$run ($$seconds s)"; \
	else \
	    echo "FAIL  $$run ($$seconds s): $$(grep -m 1 -e ERROR -e '%Error' -e 'BENCH FAIL' $(1) || echo "$$last")"; \
	    status=1; \
	fi; \
	grep '^FIGURE' $(1) || true
endef

# The bench's included files are prerequisites, not sources
$(SIM_BIN): $(SIM_FILE_LIST) $(SIM_RTL_FILES) $(SIM_TB_FILES) $(wildcard tb/*.svh)
	@mkdir -p $(SIM_DIR)/verilator
	@echo "building the bench in Verilator, log in $(SIM_DIR)/verilator/build.log"
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rxl_tb \
	    -Mdir $(SIM_DIR)/verilator -f $(SIM_FILE_LIST) $(SIM_TB_FILES) >$(SIM_DIR)/verilator/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(SIM_DIR)/verilator/build.log; echo "bench build failed"; exit 1; }

$(SIM_CHAIN_BIN): $(SIM_FILE_LIST) $(SIM_CHAIN_FILES)
	@mkdir -p $(@D)
	@echo "building $(SIM_CHAIN_TOP) in Verilator, log in $(@D)/build.log"
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_CHAIN_TOP) \
	    -Mdir $(@D) $(SIM_CHAIN_FILES) >$(@D)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(@D)/build.log; echo "bench build failed"; exit 1; }

sim: $(SIM_BIN) $(SIM_CHAIN_BIN)
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/$$run.verilator.log; start=$$(date +%s.%N); \
	    $(SIM_BIN) +test=$$run +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1; code=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    $(call sim_judge,$$log); \
	done; \
	run=$(SIM_CHAIN_TOP); log=$(SIM_DIR)/$$run.verilator.log; start=$$(date +%s.%N); \
	$(SIM_CHAIN_BIN) +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1; code=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	$(call sim_judge,$$log); \
	echo "all runs: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$total_start }") s"; \
	exit $$status

sim-misses: $(SIM_BIN)
	@status=0; \
	for run in $(SIM_MISSES); do \
	    log=$(SIM_DIR)/$$run.verilator.log; start=$$(date +%s.%N); \
	    $(SIM_BIN) +test=$$run +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1; code=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    $(call sim_judge,$$log); \
	done; \
	exit $$status

sim-poppy: $(SIM_FILE_LIST) $(SIM_RTL_FILES) $(SIM_TB_FILES)
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/$$run.poppy.log; start=$$(date +%s.%N); \
	    poppy sim -f $(SIM_FILE_LIST) $(SIM_TB_FILES) --top rxl_tb --threads 2 --cache $(SIM_DIR)/poppy \
	        +test=$$run +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1; code=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    $(call sim_judge,$$log); \
	done; \
	run=$(SIM_CHAIN_TOP); log=$(SIM_DIR)/$$run.poppy.log; start=$$(date +%s.%N); \
	poppy sim $(SIM_CHAIN_FILES) --top $(SIM_CHAIN_TOP) --threads 2 --cache $(SIM_DIR)/poppy \
	    +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1; code=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	$(call sim_judge,$$log); \
	exit $$status

.PHONY: sim sim-misses sim-poppy
