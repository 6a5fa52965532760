# Floorplan to GDS with laypnr, one checkpoint a stage

LEVEL ?= rxl_sublink
PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
LAYPNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_STAGES := 1_floorplan 2_scan_swap 3_gplace 3_stitch 4_place 5_cts 6_route 6_eco 7_fill
VIEW_CORNERS := SS TT FF

# laypnr's warnings for a constraint whose object list is empty
PNR_SDC_MISS := \[WARNING STA-[0-9]+\] (.* not found\.|.* does nothing)

ifneq ($(filter-out 1 2 3 4,$(PNR_THREADS)),)
$(error PNR_THREADS must be 1 to 4)
endif

.DELETE_ON_ERROR:

# Sublinks are frozen for revision B and always come from revision A.
pnr_dir = build/$(1)/rev_$(if $(filter rxl_sublink,$(1)),a,$(2))

# Revision B starts from revision A's stitched netlist. PNR_NETLIST_LEVEL,
# PNR_SDC_LEVEL and PNR_SHIFT_SDC_LEVEL name another netlist for revision A
# and other constraints.
pnr_netlist = $(if $(filter b,$(2)),build/$(1)/rev_a/$(1).scan.v,$(or $(PNR_NETLIST_$(1)),build/$(1)/synth/$(1).v))

pnr_sdc = $(or $(PNR_SDC_$(1)),constraints/$(1).func.sdc)
# The layouts are timed in shift with the constraints that laid out release
# 1.0, so that make rebuilds its databases. The router's timer passes the
# rising edge through a clock gate whose SE is held, so those constraints hid
# no chain link from its repair.
pnr_shift_sdc = $(or $(PNR_SHIFT_SDC_$(1)),constraints/release_1_0/$(1).shift.sdc)

pnr_views = $(foreach part,rxl_sublink rxl_demux,$(call pnr_dir,$(part),$(1))/$(part).lef \
  $(call pnr_dir,$(part),$(1))/$(part)_slow.lib $(call pnr_dir,$(part),$(1))/$(part)_clock_fast.txt)

pnr_gds = $(foreach part,rxl_sublink rxl_demux,$(call pnr_dir,$(part),$(1))/6_final.gds)

# The top reads the partitions' finished views and GDS. They are hashed into
# the top's checksums but are never its prerequisites, so that a call for the
# top can't rebuild a partition. A missing one stops the call with the
# partition's own make call.
pnr_parts = $(call pnr_views,$(1)) $(call pnr_gds,$(1))
pnr_need = $(foreach file,$(1),test -f $(file) || { echo "$(file) is missing, so run make gds views \
  LEVEL=$(word 2,$(subst /, ,$(file))) REV=$(patsubst rev_%,%,$(word 3,$(subst /, ,$(file)))) first"; exit 1; };) true

# Every recipe that reads or writes a layout folder's checkpoints or
# checksums holds that folder's lock, so that two make calls (revision B
# reads revision A's stitched netlist) take turns there. A call that finds
# the lock taken says so and waits.
pnr_lock = exec 9>$(1)/.lock; flock -n 9 || { echo "waiting for $(1), which another make call is using"; flock 9; }

PNR_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)
PNR_KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) level, $(2) revision
define pnr_level
$(1)_$(2)_dir := $(call pnr_dir,$(1),$(2))
$(1)_$(2)_env := LEVEL=$(1) REV=$(2) RESULTS_DIR=$$($(1)_$(2)_dir) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(call pnr_netlist,$(1),$(2)) SDC_FILE=$(call pnr_sdc,$(1)) SHIFT_SDC_FILE=$(call pnr_shift_sdc,$(1)) \
  $(if $(filter rxl_top,$(1)),PARTITION_LEFS="$(filter %.lef,$(call pnr_views,$(2)))" PARTITION_LIBS="$(filter %.lib,$(call pnr_views,$(2)))")

$(1)_$(2)_1_floorplan_inputs := $(call pnr_netlist,$(1),$(2)) $(call pnr_sdc,$(1)) \
  flow/1_floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/spares.tcl flow/track_count.tcl $(if $(filter rxl_top,$(1)),$(call pnr_views,$(2)) flow/top_pins.tcl)
$(1)_$(2)_2_scan_swap_inputs := $$($(1)_$(2)_dir)/1_floorplan.odb flow/2_scan_swap.tcl
$(1)_$(2)_3_gplace_inputs := $$($(1)_$(2)_dir)/2_scan_swap.odb flow/3_gplace.tcl flow/checks.tcl
$(1)_$(2)_3_stitch_inputs := $$($(1)_$(2)_dir)/3_gplace.odb flow/3_stitch.tcl flow/scan_chains.tcl flow/checks.tcl
$(1)_$(2)_4_place_inputs := $$($(1)_$(2)_dir)/3_stitch.odb flow/4_place.tcl flow/report.tcl flow/checks.tcl
$(1)_$(2)_5_cts_inputs := $$($(1)_$(2)_dir)/4_place.odb $(call pnr_shift_sdc,$(1)) flow/5_cts.tcl flow/report.tcl flow/checks.tcl
$(1)_$(2)_6_route_inputs := $$($(1)_$(2)_dir)/5_cts.odb $(call pnr_shift_sdc,$(1)) flow/6_route.tcl flow/report.tcl
$(1)_$(2)_6_eco_inputs := $$($(1)_$(2)_dir)/6_route.odb $(call pnr_shift_sdc,$(1)) flow/6_eco.tcl flow/report.tcl
$(1)_$(2)_7_fill_inputs := $$($(1)_$(2)_dir)/6_eco.odb flow/7_fill.tcl flow/checks.tcl

$$(foreach stage,$(PNR_STAGES),$$(eval $$(call pnr_stage,$(1),$(2),$$(stage))))

# Final layout, netlist and parasitics
$$($(1)_$(2)_dir)/6_final.def: $$($(1)_$(2)_dir)/7_fill.odb flow/final.tcl flow/load.tcl tools/pnr_options.tcl
	@$$(call pnr_lock,$$(@D)); echo "final files of $(1) revision $(2), log in $$($(1)_$(2)_dir)/logs/final.log"; \
	  $$($(1)_$(2)_env) $(LAYPNR) -log $$($(1)_$(2)_dir)/logs/final.log flow/final.tcl >/dev/null 9>&- \
	  || { tail -20 $$($(1)_$(2)_dir)/logs/final.log; rm -f $$@; exit 1; }

$$($(1)_$(2)_dir)/6_final.v $$($(1)_$(2)_dir)/6_final.spef: $$($(1)_$(2)_dir)/6_final.def

# GDS with the kit's cells, and at the top the partitions' own GDS, which
# must hold each partition as its own GDS does and as often as it is placed
$(1)_$(2)_gds_lefs := $(PNR_KIT_LEFS) $(if $(filter rxl_top,$(1)),$(filter %.lef,$(call pnr_views,$(2))))
$(1)_$(2)_gds_files := $(PNR_KIT_GDS) $(if $(filter rxl_top,$(1)),$(call pnr_gds,$(2)))
$(1)_$(2)_gds_inputs := $$($(1)_$(2)_dir)/6_final.def flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $$($(1)_$(2)_gds_lefs) $$($(1)_$(2)_gds_files) $(if $(filter rxl_top,$(1)),checks/gds_identity.py)

$$($(1)_$(2)_dir)/.gds.sum: $$(filter-out $(call pnr_parts,$(2)),$$($(1)_$(2)_gds_inputs)) FORCE
	@$$(call pnr_need,$$(filter $(call pnr_parts,$(2)),$$($(1)_$(2)_gds_inputs)))
	@$$(call pnr_lock,$$(@D)); new=$$@.$$$$$$$$.new; \
	  sha256sum $$($(1)_$(2)_gds_inputs) >$$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$$($(1)_$(2)_dir)/6_final.gds: $$($(1)_$(2)_dir)/.gds.sum
	@$$(call pnr_lock,$$(@D)); echo "GDS of $(1) revision $(2)"; \
	  $(PYTHON) flow/gds.py --def $$($(1)_$(2)_dir)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$($(1)_$(2)_gds_lefs)) $$(addprefix --gds ,$$($(1)_$(2)_gds_files)) \
	  --allow-empty 'fakeregfile_.*' --out $$@ >$$($(1)_$(2)_dir)/logs/gds.log 2>&1 \
	  || { tail -5 $$($(1)_$(2)_dir)/logs/gds.log; rm -f $$@; exit 1; }
	$(if $(filter rxl_top,$(1)),@$$(foreach part,rxl_sublink rxl_demux,$(PYTHON) checks/gds_identity.py --cell $$(part) \
	  --own $$(call pnr_dir,$$(part),$(2))/6_final.gds --top $$@ --copies $$(if $$(filter rxl_sublink,$$(part)),4,1) \
	  >>$$($(1)_$(2)_dir)/logs/gds.log 2>&1 &&) true || { grep -E '^ |^FAIL' $$($(1)_$(2)_dir)/logs/gds.log; rm -f $$@; exit 1; })

# Views of the routed partition for the top, one corner a session
$$($(1)_$(2)_dir)/$(1).lef: $$($(1)_$(2)_dir)/6_final.def flow/views.tcl flow/load.tcl tools/pnr_options.tcl
	@$$(call pnr_lock,$$(@D)); echo "views of $(1) revision $(2), logs in $$($(1)_$(2)_dir)/logs/views_*.log"; \
	  $$(foreach corner,$(VIEW_CORNERS),$$($(1)_$(2)_env) CORNER=$$(corner) \
	  $(LAYPNR) -log $$($(1)_$(2)_dir)/logs/views_$$(corner).log flow/views.tcl >/dev/null 9>&- &&) true

$$($(1)_$(2)_dir)/$(1)_slow.lib $$($(1)_$(2)_dir)/$(1)_clock_fast.txt: $$($(1)_$(2)_dir)/$(1).lef

$(if $(filter a,$(2)),$$($(1)_$(2)_dir)/$(1).scan.v: $$($(1)_$(2)_dir)/3_stitch.odb ; @test -f $$$$@)
endef

# A stage runs again when the content of one of its inputs changes, not its
# time stamp: its list of checksums is rewritten only when it differs.
# Every stage of the top hashes the partitions' views, as each reads their
# timing. A stage that ends well keeps the checksums it was made from in
# .STAGE.done, so that a call that waited for the folder's lock while
# another call made the same stage from the same inputs does not make it again.
# $(1) level, $(2) revision, $(3) stage
define pnr_stage
$$($(1)_$(2)_dir)/.$(3).sum: $$(filter-out $(call pnr_parts,$(2)),$$($(1)_$(2)_$(3)_inputs)) FORCE
	@mkdir -p $$(@D)/logs
	@$$(call pnr_need,$$(filter $(call pnr_parts,$(2)),$$($(1)_$(2)_$(3)_inputs)))
	@$$(call pnr_lock,$$(@D)); new=$$@.$$$$$$$$.new; \
	  sha256sum $$($(1)_$(2)_$(3)_inputs) $(if $(filter rxl_top,$(1)),$(call pnr_views,$(2))) \
	  flow/load.tcl tools/pnr_options.tcl flow/settings/$(1).tcl $(PLATFORM_DIR)/setRC.tcl \
	  >$$$$new || { rm -f $$$$new; exit 1; }; \
	  echo "$(PNR_VERSION) threads $(PNR_THREADS)" >>$$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$$($(1)_$(2)_dir)/$(3).odb: $$($(1)_$(2)_dir)/.$(3).sum
	@$$(call pnr_lock,$$(@D)); \
	  if [ -f $$@ ] && cmp -s $$< $$(@D)/.$(3).done; then echo "$(3) of $(1) revision $(2) is made already"; exit 0; fi; \
	  rm -f $$(@D)/.$(3).done; \
	  echo "$(3) of $(1) revision $(2), log in $$($(1)_$(2)_dir)/logs/$(3).log"; \
	  $$($(1)_$(2)_env) $(LAYPNR) -log $$($(1)_$(2)_dir)/logs/$(3).log flow/$(3).tcl >/dev/null 9>&- \
	    || { tail -20 $$($(1)_$(2)_dir)/logs/$(3).log; rm -f $$@; exit 1; }; \
	  if grep -E '$(PNR_SDC_MISS)' $$($(1)_$(2)_dir)/logs/$(3).log; then \
	    echo "a constraint of $(1) matches nothing"; rm -f $$@; exit 1; fi; \
	  test -f $$@ && cp $$< $$(@D)/.$(3).done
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
cts: $(this_dir)/5_cts.odb
	@cat $(this_dir)/reports/summary.rpt
route: $(this_dir)/6_route.odb
	@cat $(this_dir)/reports/summary.rpt
eco: $(this_dir)/6_eco.odb
	@cat $(this_dir)/reports/summary.rpt
fill: $(this_dir)/7_fill.odb
final: $(this_dir)/6_final.def
gds: $(this_dir)/6_final.gds
views: $(this_dir)/$(LEVEL).lef

congestion: $(this_dir)/4_place.odb
	@echo "global route of $(LEVEL) revision $(REV), log in $(this_dir)/logs/congestion.log"
	@$(this_env) $(LAYPNR) -log $(this_dir)/logs/congestion.log flow/congestion.tcl >/dev/null
	@grep -E "^Total |GRT-9011|GRT-0(097|118)" $(this_dir)/logs/congestion.log | tail -4

# laypnr draws no picture, so OpenROAD reads the DEF for it.
placed-image: $(this_dir)/4_place.def
	@mkdir -p runs/img
	@echo "picture of $(LEVEL) revision $(REV) in runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_placed.png"
	@$(this_env) DEF_FILE=$(this_dir)/4_place.def IMAGE_FILE=runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_placed.png \
	  IMAGE_RESOLUTION=$(if $(filter rxl_sublink,$(LEVEL)),0.16,0.5) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(PNR_THREADS) -log $(this_dir)/logs/image.log flow/image.tcl >/dev/null

$(this_dir)/4_place.def: $(this_dir)/4_place.odb

# Wires make a picture several times larger than cells, so the routed one is drawn coarser.
# IMAGE_SUFFIX names a picture apart from the README's, such as a run's
IMAGE_SUFFIX ?=

routed-image: $(this_dir)/6_final.def
	@mkdir -p runs/img
	@echo "picture of $(LEVEL) revision $(REV) in runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_routed$(IMAGE_SUFFIX).png"
	@$(this_env) DEF_FILE=$(this_dir)/6_final.def IMAGE_FILE=runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_routed$(IMAGE_SUFFIX).png \
	  IMAGE_RESOLUTION=$(if $(filter rxl_sublink,$(LEVEL)),0.25,0.6) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(PNR_THREADS) -log $(this_dir)/logs/image.log flow/image.tcl >/dev/null

check-floorplan:
	@$(PYTHON) flow/check_targets.py --level $(LEVEL) --rev $(REV) --results $(this_dir) --platform $(PLATFORM_DIR) \
	  $(if $(filter rxl_top,$(LEVEL)),$(addprefix --lef ,$(filter %.lef,$(call pnr_views,$(REV)))))

FORCE:

.PHONY: floorplan scan_swap gplace stitch place cts route eco fill final gds views routed-image congestion placed-image check-floorplan FORCE
