# Simulator and synthesis commands of the patched copy (rules in mk/eco.mk)

# $(call eco_verilate,FOLDER,TOP,FILES): one bench top built in Verilator
define eco_verilate
	@mkdir -p $(1)
	@echo "building $(2) in Verilator, log in $(1)/build.log"
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(2) \
	    -Mdir $(1) $(3) >$(1)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(1)/build.log; echo "build of $(2) failed"; rm -f $(1)/V$(2); exit 1; }
endef

eco_verilator_binary = $(1)/V$(2)

# One run, with the shell variables plusargs and log set
eco_verilator_run = $(call eco_verilator_binary,$(1),$(2)) $$plusargs +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1
eco_poppy_run = poppy sim $(3) --top $(2) --threads 2 --cache $(1) $$plusargs +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1

# $(call eco_synthesize,COPY): the top synthesized by tools/synth.tcl inside
# the copy, which is laid out like the project's root, so that the script
# reads the copy's sources and constraints and writes into the copy
define eco_synthesize
	@cd $(1) && gatesyn --run-record run.json $(CURDIR)/tools/synth.tcl rxl_top >synth.log 2>&1; status=$$?; \
	    if [ -d build/rxl_top/synth ]; then mv build/rxl_top/synth rxl_top/synth; fi; rm -rf build; \
	    mkdir -p rxl_top/synth; mv synth.log run.json rxl_top/synth/ 2>/dev/null; \
	    if [ $$status -ne 0 ] || [ ! -s rxl_top/synth/rxl_top.v ]; then \
	        grep -E "ERROR|Warning: \[SDC" rxl_top/synth/synth.log | head -20; echo "synthesis of the patched rxl_top failed"; \
	        rm -f rxl_top/synth/rxl_top.v; exit 1; fi
endef

# The bench on the patched copy in poppy, four-state, with the runs of
# make eco-sim (rules and run lists in mk/eco.mk)
eco-sim-poppy:
	@$(MAKE) --no-print-directory eco-copy
	@$(call eco_entries,$(SIM_RUNS) $(ECO_RUNS)); \
	status=0; \
	$(foreach top,rxl_tb $(ECO_TOPS),sources_$(top)=$$($(call eco_sources,$(top))) || exit 1;) \
	for entry in $$entries; do \
	    $(eco_entry); mkdir -p $(ECO_SIM_DIR)/poppy/$$top; eval sources=\$$sources_$$top; \
	    $(call eco_run,poppy,poppy,$(call eco_poppy_run,$(ECO_SIM_DIR)/poppy/cache,$$top,$$sources)); \
	done; \
	exit $$status

.PHONY: eco-sim-poppy
