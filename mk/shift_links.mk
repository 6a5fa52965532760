# Scan chain links in shift at the fast corner, timed by OpenSTA with the
# kit's own Liberty and the sign-off run's parasitics. The partitions are
# timed alone, and the top with both partitions' netlists as hierarchy, so
# that the links across their edges meet real flops. SHIFT_LINKS_TOP names
# a folder under the top's results that holds another routed top, and
# SHIFT_LINKS_SDC the constraints.

SHIFT_LINKS_TOP ?=
SHIFT_LINKS_SDC ?= constraints
shift_links_dir = $(CHECKS_DIR)/shift_links
shift_links_spef = build/signoff/$(1)/parasitics/FF.spef
shift_links_top_name = rxl_top-$(if $(SHIFT_LINKS_TOP),$(SHIFT_LINKS_TOP)-)$(REV)
shift_links_top_dir = build/rxl_top/rev_$(REV)$(if $(SHIFT_LINKS_TOP),/$(SHIFT_LINKS_TOP))

shift_links_netlists_rxl_sublink = build/rxl_sublink/rev_a/6_final.v
shift_links_spefs_rxl_sublink = rxl_sublink $(call shift_links_spef,rxl_sublink)
shift_links_netlists_rxl_demux = build/rxl_demux/rev_$(REV)/6_final.v
shift_links_spefs_rxl_demux = rxl_demux $(call shift_links_spef,rxl_demux-$(REV))
shift_links_netlists_rxl_top = $(shift_links_top_dir)/6_final.v build/rxl_sublink/rev_a/6_final.v build/rxl_demux/rev_$(REV)/6_final.v
shift_links_spefs_rxl_top = rxl_top $(call shift_links_spef,$(shift_links_top_name)) \
  $(foreach index,0 1 2 3,u_sublink$(index) $(call shift_links_spef,rxl_sublink)) u_demux $(call shift_links_spef,rxl_demux-$(REV))

shift-links:
	@mkdir -p $(shift_links_dir)
	@for file in $(shift_links_netlists_$(LEVEL)) $(filter %.spef,$(shift_links_spefs_$(LEVEL))) $(SHIFT_LINKS_SDC)/$(LEVEL).shift.sdc; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@echo "scan chain links of $(LEVEL) revision $(REV) in shift at FF, log in $(shift_links_dir)/$(LEVEL)_$(REV).log"
	@LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) NETLISTS="$(shift_links_netlists_$(LEVEL))" \
	  SPEFS="$(shift_links_spefs_$(LEVEL))" SHIFT_SDC=$(SHIFT_LINKS_SDC)/$(LEVEL).shift.sdc \
	  LINKS=$(shift_links_dir)/$(LEVEL)_$(REV).tsv \
	  sta -no_splash -exit checks/shift_links.tcl >$(shift_links_dir)/$(LEVEL)_$(REV).log 2>&1; \
	  grep -E '^SHIFT' $(shift_links_dir)/$(LEVEL)_$(REV).log; \
	  grep -q '^SHIFT LINKS PASS$$' $(shift_links_dir)/$(LEVEL)_$(REV).log

.PHONY: shift-links
