# ECO stages on each top's routed database, with laypnr: release 1.1's
# functional ECO (build/rxl_top/rev_REV/eco, from the top's own 7_fill.odb)
# and release 1.2's power grid ECO (build/rxl_top/rev_REV/grid, from the
# functional ECO's). Each writes its own 7_fill.odb, final files and GDS, and
# like the layout stages runs again when the content of an input changes.

function_eco_dir = build/rxl_top/rev_$(1)/eco
grid_eco_dir = build/rxl_top/rev_$(1)/grid

# $(1) revision, $(2) folder, $(3) script, $(4) start database, $(5) stage name,
# $(6) further inputs
define top_eco
$(2)_env := $$(rxl_top_$(1)_env) RESULTS_DIR=$(2) ECO_START=$(4)
$(2)_inputs := $(4) $(3) flow/checks.tcl flow/load.tcl tools/pnr_options.tcl flow/settings/rxl_top.tcl \
  $(call pnr_shift_sdc,rxl_top) $(call pnr_sdc,rxl_top) $(6)

$(2)/.eco.sum: $$($(2)_inputs) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $$($(2)_inputs) $(call pnr_views,$(1)) >$$@.new || { rm -f $$@.new; exit 1; }
	@echo "$(PNR_VERSION) threads $(PNR_THREADS)" >>$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/7_fill.odb: $(2)/.eco.sum
	@echo "$(5) of rxl_top revision $(1), log in $(2)/logs/$(notdir $(basename $(3))).log"
	@$$($(2)_env) $(LAYPNR) -log $(2)/logs/$(notdir $(basename $(3))).log $(3) >/dev/null \
	  || { tail -20 $(2)/logs/$(notdir $(basename $(3))).log; rm -f $$@; exit 1; }
	@test -f $$@

$(2)/6_final.def: $(2)/7_fill.odb flow/final.tcl
	@echo "final files of rxl_top revision $(1) after the $(5)"
	@$$($(2)_env) $(LAYPNR) -log $(2)/logs/final.log flow/final.tcl >/dev/null \
	  || { tail -20 $(2)/logs/final.log; rm -f $$@; exit 1; }

$(2)/6_final.v $(2)/6_final.spef: $(2)/6_final.def

$(2)/6_final.gds: $(2)/6_final.def flow/gds.py checks/gds_identity.py
	@echo "GDS of rxl_top revision $(1) after the $(5)"
	@$(call pnr_need,$(call pnr_gds,$(1)) $(filter %.lef,$(call pnr_views,$(1))))
	@$(PYTHON) flow/gds.py --def $(2)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(rxl_top_$(1)_gds_lefs)) $$(addprefix --gds ,$$(rxl_top_$(1)_gds_files)) \
	  --allow-empty 'fakeregfile_.*' --out $$@ >$(2)/logs/gds.log 2>&1 \
	  || { tail -5 $(2)/logs/gds.log; rm -f $$@; exit 1; }
	@$$(foreach part,rxl_sublink rxl_demux,$(PYTHON) checks/gds_identity.py --cell $$(part) \
	  --own $$(call pnr_dir,$$(part),$(1))/6_final.gds --top $$@ --copies $$(if $$(filter rxl_sublink,$$(part)),4,1) \
	  >>$(2)/logs/gds.log 2>&1 &&) true \
	  || { grep -E '^ |^FAIL' $(2)/logs/gds.log; rm -f $$@; exit 1; }

# Views for the hand-off, one corner a session
$(2)/rxl_top.lef: $(2)/6_final.def flow/views.tcl
	@echo "views of rxl_top revision $(1) after the $(5)"
	@$$(foreach corner,$(VIEW_CORNERS),$$($(2)_env) CORNER=$$(corner) \
	  $(LAYPNR) -log $(2)/logs/views_$$(corner).log flow/views.tcl >/dev/null &&) true
endef

$(foreach rev,a b,$(eval $(call top_eco,$(rev),$(call function_eco_dir,$(rev)),flow/8_function_eco.tcl,build/rxl_top/rev_$(rev)/7_fill.odb,functional ECO)))
$(foreach rev,a b,$(eval $(call top_eco,$(rev),$(call grid_eco_dir,$(rev)),flow/9_grid_eco.tcl,$(call function_eco_dir,$(rev))/7_fill.odb,power grid ECO,flow/settings/rxl_top_grid.tcl)))

function-eco: $(call function_eco_dir,$(REV))/6_final.gds
function-eco-views: $(call function_eco_dir,$(REV))/rxl_top.lef
grid-eco: $(call grid_eco_dir,$(REV))/6_final.gds
grid-eco-views: $(call grid_eco_dir,$(REV))/rxl_top.lef

.PHONY: function-eco function-eco-views grid-eco grid-eco-views
