# Simulator and synthesis commands of the functional ECO. The rules that run
# them on the patched copy are in mk/eco.mk, which make reads after this file.

# $(call eco_verilate,FOLDER,FILES): the bench built in Verilator
define eco_verilate
	@mkdir -p $(1)/verilator
	@echo "building the bench in Verilator, log in $(1)/verilator/build.log"
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rxl_tb \
	    -Mdir $(1)/verilator $(2) >$(1)/verilator/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(1)/verilator/build.log; echo "bench build failed"; exit 1; }
endef

eco_verilator_binary = $(1)/verilator/Vrxl_tb

# One run, with the shell variables plusargs and log set
eco_verilator_run = $(call eco_verilator_binary,$(1)) $$plusargs +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1
eco_poppy_run = poppy sim $(2) --top rxl_tb --threads 2 --cache $(1)/poppy $$plusargs +period_ns=$(SIM_PERIOD_NS) >$$log 2>&1

# $(call eco_synthesize,COPY): the top synthesized by tools/synth.tcl inside
# the copy, which is laid out like the project's root, so that the script's
# sources, constraints and output folder are the copy's
define eco_synthesize
	@cd $(1) && gatesyn --run-record run.json $(CURDIR)/tools/synth.tcl rxl_top >synth.log 2>&1; status=$$?; \
	    if [ -d build/rxl_top/synth ]; then mv build/rxl_top/synth rxl_top/synth; rm -rf build; fi; \
	    mkdir -p rxl_top/synth; mv synth.log run.json rxl_top/synth/ 2>/dev/null; \
	    if [ $$status -ne 0 ] || [ ! -s rxl_top/synth/rxl_top.v ]; then \
	        grep -E "ERROR|Warning: \[SDC" rxl_top/synth/synth.log | head -20; echo "synthesis of the patched rxl_top failed"; \
	        rm -f rxl_top/synth/rxl_top.v; exit 1; fi
endef
