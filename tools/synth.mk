# Synthesis of every level with gatesyn

rtl_list_rxl_top := rtl/top.f
rtl_list_rxl_sublink := rtl/sublink.f
rtl_list_rxl_demux := rtl/demux.f

synth: $(addprefix synth-,$(LEVELS))

# A level is built again when its script, constraints, file list or any file
# on that list changes.
define synth_level
build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc $(rtl_list_$(1)) $$(wildcard $$(shell cat $(rtl_list_$(1)) 2>/dev/null))
	@mkdir -p build/$(1)/synth
	@echo "synthesis of $(1), log in build/$(1)/synth/synth.log"
	@gatesyn --run-record build/$(1)/synth/run.json tools/synth.tcl $(1) >build/$(1)/synth/synth.log 2>&1 \
	    || { grep -E "ERROR|Warning: \[SDC" build/$(1)/synth/synth.log | head -20; echo "synthesis of $(1) failed"; exit 1; }
	@tr "\n" " " <build/$(1)/synth/cell_count.txt; echo
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" build/$(1)/synth/results.txt

synth-$(1): build/$(1)/synth/$(1).v

.PHONY: synth-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
