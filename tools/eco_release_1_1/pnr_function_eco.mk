# Functional ECO of release 1.1 on each top's routed database, with laypnr.
# The stage starts from the top's 7_fill.odb and writes its own 7_fill.odb,
# final files and GDS in build/rxl_top/rev_REV/eco. Like the layout stages,
# it runs again when the content of an input changes.

function_eco_dir = build/rxl_top/rev_$(1)/eco

# $(1) revision
define function_eco
$(call function_eco_dir,$(1))_env := $$(rxl_top_$(1)_env) RESULTS_DIR=$(call function_eco_dir,$(1)) \
  ECO_START=build/rxl_top/rev_$(1)/7_fill.odb
function_eco_$(1)_inputs := build/rxl_top/rev_$(1)/7_fill.odb flow/8_function_eco.tcl flow/checks.tcl \
  flow/load.tcl tools/pnr_options.tcl flow/settings/rxl_top.tcl $(call pnr_shift_sdc,rxl_top) $(call pnr_sdc,rxl_top)

$(call function_eco_dir,$(1))/.eco.sum: $$(function_eco_$(1)_inputs) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $$(function_eco_$(1)_inputs) $(call pnr_views,$(1)) >$$@.new || { rm -f $$@.new; exit 1; }
	@echo "$(PNR_VERSION) threads $(PNR_THREADS)" >>$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call function_eco_dir,$(1))/7_fill.odb: $(call function_eco_dir,$(1))/.eco.sum
	@echo "functional ECO of rxl_top revision $(1), log in $(call function_eco_dir,$(1))/logs/function_eco.log"
	@$$($(call function_eco_dir,$(1))_env) $(LAYPNR) -log $(call function_eco_dir,$(1))/logs/function_eco.log \
	  flow/8_function_eco.tcl >/dev/null \
	  || { tail -20 $(call function_eco_dir,$(1))/logs/function_eco.log; rm -f $$@; exit 1; }
	@test -f $$@

$(call function_eco_dir,$(1))/6_final.def: $(call function_eco_dir,$(1))/7_fill.odb flow/final.tcl
	@echo "final files of rxl_top revision $(1) after the functional ECO"
	@$$($(call function_eco_dir,$(1))_env) $(LAYPNR) -log $(call function_eco_dir,$(1))/logs/final.log flow/final.tcl >/dev/null \
	  || { tail -20 $(call function_eco_dir,$(1))/logs/final.log; rm -f $$@; exit 1; }

$(call function_eco_dir,$(1))/6_final.v $(call function_eco_dir,$(1))/6_final.spef: $(call function_eco_dir,$(1))/6_final.def

$(call function_eco_dir,$(1))/6_final.gds: $(call function_eco_dir,$(1))/6_final.def flow/gds.py checks/gds_identity.py
	@echo "GDS of rxl_top revision $(1) after the functional ECO"
	@$(call pnr_need,$(call pnr_gds,$(1)) $(filter %.lef,$(call pnr_views,$(1))))
	@$(PYTHON) flow/gds.py --def $(call function_eco_dir,$(1))/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(rxl_top_$(1)_gds_lefs)) $$(addprefix --gds ,$$(rxl_top_$(1)_gds_files)) \
	  --allow-empty 'fakeregfile_.*' --out $$@ >$(call function_eco_dir,$(1))/logs/gds.log 2>&1 \
	  || { tail -5 $(call function_eco_dir,$(1))/logs/gds.log; rm -f $$@; exit 1; }
	@$$(foreach part,rxl_sublink rxl_demux,$(PYTHON) checks/gds_identity.py --cell $$(part) \
	  --own $$(call pnr_dir,$$(part),$(1))/6_final.gds --top $$@ --copies $$(if $$(filter rxl_sublink,$$(part)),4,1) \
	  >>$(call function_eco_dir,$(1))/logs/gds.log 2>&1 &&) true \
	  || { grep -E '^ |^FAIL' $(call function_eco_dir,$(1))/logs/gds.log; rm -f $$@; exit 1; }

# Views of the top after the ECO for the hand-off, one corner a session
$(call function_eco_dir,$(1))/rxl_top.lef: $(call function_eco_dir,$(1))/6_final.def flow/views.tcl
	@echo "views of rxl_top revision $(1) after the functional ECO"
	@$$(foreach corner,$(VIEW_CORNERS),$$($(call function_eco_dir,$(1))_env) CORNER=$$(corner) \
	  $(LAYPNR) -log $(call function_eco_dir,$(1))/logs/views_$$(corner).log flow/views.tcl >/dev/null &&) true
endef

$(foreach rev,a b,$(eval $(call function_eco,$(rev))))

function-eco: $(call function_eco_dir,$(REV))/6_final.gds
function-eco-views: $(call function_eco_dir,$(REV))/rxl_top.lef

.PHONY: function-eco function-eco-views
