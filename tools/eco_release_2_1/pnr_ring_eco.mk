# Release 2.1's ring ECO on each top's routed database, with laypnr: from
# build/rxl_top/rev_REV/7_fill.odb to build/rxl_top/rev_REV/ring. It writes
# its own 7_fill.odb, final files and GDS, and like the layout stages runs
# again when the content of an input changes.

ring_eco_dir = build/rxl_top/rev_$(1)/ring
RING_ECO_SCRIPT := flow/8_ring_eco.tcl

# $(1) revision
define ring_eco
ring_eco_$(1)_dir := $(call ring_eco_dir,$(1))
ring_eco_$(1)_env := $$(rxl_top_$(1)_env) RESULTS_DIR=$$(ring_eco_$(1)_dir) ECO_START=build/rxl_top/rev_$(1)/7_fill.odb
ring_eco_$(1)_inputs := build/rxl_top/rev_$(1)/7_fill.odb $(RING_ECO_SCRIPT) flow/checks.tcl flow/load.tcl \
  tools/pnr_options.tcl flow/settings/rxl_top.tcl $(call pnr_shift_sdc,rxl_top) $(call pnr_sdc,rxl_top)

$$(ring_eco_$(1)_dir)/.ring.sum: $$(ring_eco_$(1)_inputs) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $$(ring_eco_$(1)_inputs) $(call pnr_views,$(1)) >$$@.new || { rm -f $$@.new; exit 1; }
	@echo "$(PNR_VERSION) threads $(PNR_THREADS)" >>$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(ring_eco_$(1)_dir)/7_fill.odb: $$(ring_eco_$(1)_dir)/.ring.sum
	@echo "ring ECO of rxl_top revision $(1), log in $$(ring_eco_$(1)_dir)/logs/ring_eco.log"
	@$$(ring_eco_$(1)_env) $(LAYPNR) -log $$(ring_eco_$(1)_dir)/logs/ring_eco.log $(RING_ECO_SCRIPT) >/dev/null \
	  || { tail -20 $$(ring_eco_$(1)_dir)/logs/ring_eco.log; rm -f $$@; exit 1; }
	@test -f $$@

$$(ring_eco_$(1)_dir)/6_final.def: $$(ring_eco_$(1)_dir)/7_fill.odb flow/final.tcl
	@echo "final files of rxl_top revision $(1) after the ring ECO"
	@$$(ring_eco_$(1)_env) $(LAYPNR) -log $$(ring_eco_$(1)_dir)/logs/final.log flow/final.tcl >/dev/null \
	  || { tail -20 $$(ring_eco_$(1)_dir)/logs/final.log; rm -f $$@; exit 1; }

$$(ring_eco_$(1)_dir)/6_final.v $$(ring_eco_$(1)_dir)/6_final.spef: $$(ring_eco_$(1)_dir)/6_final.def

$$(ring_eco_$(1)_dir)/6_final.gds: $$(ring_eco_$(1)_dir)/6_final.def flow/gds.py checks/gds_identity.py
	@echo "GDS of rxl_top revision $(1) after the ring ECO"
	@$(call pnr_need,$(call pnr_gds,$(1)) $(filter %.lef,$(call pnr_views,$(1))))
	@$(PYTHON) flow/gds.py --def $$(ring_eco_$(1)_dir)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(rxl_top_$(1)_gds_lefs)) $$(addprefix --gds ,$$(rxl_top_$(1)_gds_files)) \
	  --allow-empty 'fakeregfile_.*' --out $$@ >$$(ring_eco_$(1)_dir)/logs/gds.log 2>&1 \
	  || { tail -5 $$(ring_eco_$(1)_dir)/logs/gds.log; rm -f $$@; exit 1; }
	@$$(foreach part,rxl_sublink rxl_demux,$(PYTHON) checks/gds_identity.py --cell $$(part) \
	  --own $$(call pnr_dir,$$(part),$(1))/6_final.gds --top $$@ --copies $$(if $$(filter rxl_sublink,$$(part)),4,1) \
	  >>$$(ring_eco_$(1)_dir)/logs/gds.log 2>&1 &&) true \
	  || { grep -E '^ |^FAIL' $$(ring_eco_$(1)_dir)/logs/gds.log; rm -f $$@; exit 1; }

# Views for the hand-off, one corner a session
$$(ring_eco_$(1)_dir)/rxl_top.lef: $$(ring_eco_$(1)_dir)/6_final.def flow/views.tcl
	@echo "views of rxl_top revision $(1) after the ring ECO"
	@$$(foreach corner,$(VIEW_CORNERS),$$(ring_eco_$(1)_env) CORNER=$$(corner) \
	  $(LAYPNR) -log $$(ring_eco_$(1)_dir)/logs/views_$$(corner).log flow/views.tcl >/dev/null &&) true
endef

$(foreach rev,a b,$(eval $(call ring_eco,$(rev))))

ring-eco: $(call ring_eco_dir,$(REV))/6_final.gds
ring-eco-views: $(call ring_eco_dir,$(REV))/rxl_top.lef

.PHONY: ring-eco ring-eco-views
