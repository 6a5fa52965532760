# Floorplan through placement with laypnr, one checkpoint a stage

LEVEL ?= rxl_sublink
PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
LAYPNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_STAGES := 1_floorplan 2_scan_swap 3_gplace 3_stitch 4_place
VIEW_CORNERS := SS TT FF

# laypnr's warnings for a constraint whose object list is empty
PNR_SDC_MISS := \[WARNING STA-[0-9]+\] (.* not found\.|.* does nothing)

ifneq ($(filter-out 1 2 3 4,$(PNR_THREADS)),)
$(error PNR_THREADS must be 1 to 4)
endif

.DELETE_ON_ERROR:

# Sublinks are frozen for revision B and always come from revision A.
pnr_dir = build/$(1)/rev_$(if $(filter rxl_sublink,$(1)),a,$(2))

# Revision B starts from revision A's stitched netlist. PNR_NETLIST_LEVEL
# and PNR_SDC_LEVEL name another netlist for revision A and other constraints.
pnr_netlist = $(if $(filter b,$(2)),build/$(1)/rev_a/$(1).scan.v,$(or $(PNR_NETLIST_$(1)),build/$(1)/synth/$(1).v))

pnr_sdc = $(or $(PNR_SDC_$(1)),constraints/$(1).func.sdc)

pnr_views = $(foreach part,rxl_sublink rxl_demux,$(call pnr_dir,$(part),$(1))/$(part).lef \
  $(call pnr_dir,$(part),$(1))/$(part)_slow.lib)

# $(1) level, $(2) revision
define pnr_level
$(1)_$(2)_dir := $(call pnr_dir,$(1),$(2))
$(1)_$(2)_env := LEVEL=$(1) REV=$(2) RESULTS_DIR=$$($(1)_$(2)_dir) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(call pnr_netlist,$(1),$(2)) SDC_FILE=$(call pnr_sdc,$(1)) \
  $(if $(filter rxl_top,$(1)),PARTITION_LEFS="$(filter %.lef,$(call pnr_views,$(2)))" PARTITION_LIBS="$(filter %.lib,$(call pnr_views,$(2)))")

$(1)_$(2)_1_floorplan_inputs := $(call pnr_netlist,$(1),$(2)) $(call pnr_sdc,$(1)) \
  flow/1_floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/track_count.tcl $(if $(filter rxl_top,$(1)),$(call pnr_views,$(2)) flow/top_pins.tcl)
$(1)_$(2)_2_scan_swap_inputs := $$($(1)_$(2)_dir)/1_floorplan.odb flow/2_scan_swap.tcl
$(1)_$(2)_3_gplace_inputs := $$($(1)_$(2)_dir)/2_scan_swap.odb flow/3_gplace.tcl flow/checks.tcl
$(1)_$(2)_3_stitch_inputs := $$($(1)_$(2)_dir)/3_gplace.odb flow/3_stitch.tcl flow/scan_chains.tcl flow/checks.tcl
$(1)_$(2)_4_place_inputs := $$($(1)_$(2)_dir)/3_stitch.odb flow/4_place.tcl flow/report.tcl flow/checks.tcl

$$(foreach stage,$(PNR_STAGES),$$(eval $$(call pnr_stage,$(1),$(2),$$(stage))))

# Views for the top, one corner a session
$$($(1)_$(2)_dir)/$(1).lef: $$($(1)_$(2)_dir)/4_place.odb flow/views.tcl flow/load.tcl
	@echo "views of $(1) revision $(2), logs in $$($(1)_$(2)_dir)/logs/views_*.log"
	@$$(foreach corner,$(VIEW_CORNERS),$$($(1)_$(2)_env) CORNER=$$(corner) \
	  $(LAYPNR) -log $$($(1)_$(2)_dir)/logs/views_$$(corner).log flow/views.tcl >/dev/null &&) true

$$($(1)_$(2)_dir)/$(1)_slow.lib: $$($(1)_$(2)_dir)/$(1).lef

$(if $(filter a,$(2)),$$($(1)_$(2)_dir)/$(1).scan.v: $$($(1)_$(2)_dir)/3_stitch.odb ; @test -f $$$$@)
endef

# A stage runs again when the content of one of its inputs changes, not its
# time stamp: its list of checksums is rewritten only when it differs.
# $(1) level, $(2) revision, $(3) stage
define pnr_stage
$$($(1)_$(2)_dir)/.$(3).sum: $$($(1)_$(2)_$(3)_inputs) FORCE
	@mkdir -p $$(@D)/logs
	@{ sha256sum $$($(1)_$(2)_$(3)_inputs) flow/load.tcl flow/settings/$(1).tcl $(PLATFORM_DIR)/setRC.tcl; \
	   echo "$(PNR_VERSION) threads $(PNR_THREADS)"; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_$(2)_dir)/$(3).odb: $$($(1)_$(2)_dir)/.$(3).sum
	@echo "$(3) of $(1) revision $(2), log in $$($(1)_$(2)_dir)/logs/$(3).log"
	@$$($(1)_$(2)_env) $(LAYPNR) -log $$($(1)_$(2)_dir)/logs/$(3).log flow/$(3).tcl >/dev/null \
	  || { tail -20 $$($(1)_$(2)_dir)/logs/$(3).log; rm -f $$@; exit 1; }
	@if grep -E '$(PNR_SDC_MISS)' $$($(1)_$(2)_dir)/logs/$(3).log; then \
	  echo "a constraint of $(1) matches nothing"; rm -f $$@; exit 1; fi
	@test -f $$@
endef

$(foreach level,$(LEVELS),$(foreach rev,a $(if $(filter rxl_sublink,$(level)),,b),$(eval $(call pnr_level,$(level),$(rev)))))

this_dir := $(call pnr_dir,$(LEVEL),$(REV))
this_env := $($(LEVEL)_$(if $(filter rxl_sublink,$(LEVEL)),a,$(REV))_env)

floorplan: $(this_dir)/1_floorplan.odb
scan_swap: $(this_dir)/2_scan_swap.odb
gplace: $(this_dir)/3_gplace.odb
stitch: $(this_dir)/3_stitch.odb
place: $(this_dir)/4_place.odb
	@cat $(this_dir)/reports/summary.rpt
views: $(this_dir)/$(LEVEL).lef

congestion: $(this_dir)/4_place.odb
	@echo "global route of $(LEVEL) revision $(REV), log in $(this_dir)/logs/congestion.log"
	@$(this_env) $(LAYPNR) -log $(this_dir)/logs/congestion.log flow/congestion.tcl >/dev/null
	@grep -E "^Total |GRT-9011|GRT-0(097|118)" $(this_dir)/logs/congestion.log | tail -4

# laypnr draws no picture, so OpenROAD reads the DEF for it.
placed-image: $(this_dir)/4_place.def
	@mkdir -p runs/img
	@echo "picture of $(LEVEL) revision $(REV) in runs/img/$(LEVEL)_placed.png"
	@$(this_env) DEF_FILE=$(this_dir)/4_place.def IMAGE_FILE=runs/img/$(LEVEL)_placed.png \
	  IMAGE_RESOLUTION=$(if $(filter rxl_sublink,$(LEVEL)),0.16,0.5) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(PNR_THREADS) -log $(this_dir)/logs/image.log flow/image.tcl >/dev/null

$(this_dir)/4_place.def: $(this_dir)/4_place.odb

check-floorplan:
	@$(PYTHON) flow/check_targets.py --level $(LEVEL) --rev $(REV) --results $(this_dir) --platform $(PLATFORM_DIR) \
	  $(if $(filter rxl_top,$(LEVEL)),$(addprefix --lef ,$(filter %.lef,$(call pnr_views,$(REV)))))

FORCE:

.PHONY: floorplan scan_swap gplace stitch place views congestion placed-image check-floorplan FORCE
