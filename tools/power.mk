# Power breakdown of one sign-off run

POWER_THREADS ?= 4
POWER_RUN ?=
POWER_LIMITS_DIR ?= signoff
power_dir = build/power/$(notdir $(patsubst %/,%,$(POWER_RUN)))

ifneq ($(filter-out 1 2 3 4,$(POWER_THREADS)),)
$(error POWER_THREADS must be 1 to 4)
endif

# laypnr can't read the command's final.odb, whose schema is older (ORD-0054),
# so OpenROAD writes that layout out as DEF and LEF for it first.
power-breakdown:
	@test -n "$(POWER_RUN)" || { echo "POWER BREAKDOWN FAIL: name a run, such as POWER_RUN=build/signoff/rxl_sublink"; exit 1; }
	@test -d $(POWER_RUN) || { echo "POWER BREAKDOWN FAIL: no run folder $(POWER_RUN)"; exit 1; }
	@rm -rf $(power_dir); mkdir -p $(power_dir)/flow
	@echo "layout of $(POWER_RUN) as DEF and LEF, log in $(power_dir)/layout.log"
	@POWER_ODB=$(POWER_RUN)/layout/final.odb POWER_LAYOUT=$(power_dir)/layout \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit checks/power_layout.tcl >$(power_dir)/layout.log 2>&1 \
	  || { tail -3 $(power_dir)/layout.log; echo "POWER BREAKDOWN FAIL: the layout of $(POWER_RUN) was not written out"; exit 1; }
	@for pass in full clock; do \
	  echo "timer, $$pass pass, log in $(power_dir)/flow/$$pass.log"; \
	  POWER_RUN=$(POWER_RUN) POWER_LAYOUT=$(power_dir)/layout POWER_OUT=$(power_dir)/flow POWER_PASS=$$pass \
	  laypnr -threads $(POWER_THREADS) -no_splash -exit -log $(power_dir)/flow/$$pass.log checks/power_breakdown.tcl \
	    >/dev/null 2>&1 \
	  || { grep -m 3 -E '^Error|^\[ERROR' $(power_dir)/flow/$$pass.log; \
	       echo "POWER BREAKDOWN FAIL: the timer's $$pass pass failed"; exit 1; }; \
	done
	@$(PYTHON) checks/power_breakdown.py --run $(POWER_RUN) --flow $(power_dir)/flow \
	  --limits-dir $(POWER_LIMITS_DIR) --out $(power_dir) \
	  $(addprefix --partitions ,$(wildcard build/power/$(notdir $(patsubst %/,%,$(POWER_RUN))).partitions.toml))

.PHONY: power-breakdown
