# Hand-off views of every level and revision, gathered in build/handoff/REV:
# GDS, LEF, Liberty by corner, netlist, SPEF, a stand-alone SDC of each mode
# and corner, the spare cell list, and the sign-off's timing and IR reports

HANDOFF_DIR = build/handoff/rev_$(REV)
HANDOFF_LEVELS := rxl_sublink rxl_demux rxl_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

handoff:
	$(MAKE) --no-print-directory gds views LEVEL=rxl_sublink REV=a
	$(MAKE) --no-print-directory handoff-sdc LEVEL=rxl_sublink REV=a
	$(MAKE) --no-print-directory gds views LEVEL=rxl_demux REV=$(REV)
	$(MAKE) --no-print-directory handoff-sdc LEVEL=rxl_demux REV=$(REV)
	$(MAKE) --no-print-directory gds views LEVEL=rxl_top REV=$(REV)
	$(MAKE) --no-print-directory handoff-sdc LEVEL=rxl_top REV=$(REV)
	$(MAKE) --no-print-directory spare-list LEVEL=rxl_sublink REV=a
	$(MAKE) --no-print-directory spare-list LEVEL=rxl_demux REV=$(REV)
	$(MAKE) --no-print-directory spare-list LEVEL=rxl_top REV=$(REV)
	$(MAKE) --no-print-directory handoff-files REV=$(REV)

# Stand-alone SDC
# An integrator has no sign-off command, so the clock arrival that the port
# delays count from, which the project's SDC asks of the sign-off command's procedures,
# is written into the delays as numbers, for each corner. Each copy is then
# timed again and must give every port the slack that the project's SDC
# gives it. OpenSTA times both, as in sign-off, because the router takes
# another arrival at an output delay's reference pin.
handoff_mode_sdc = $(if $(filter shift,$(1)),constraints/$(2).shift.sdc,$(call pnr_sdc,$(2)))
handoff_role = $(word 2,$(subst :, ,$(filter $(1):%,SS:slow TT:typical FF:fast)))

handoff_dir = $(call pnr_dir,$(1),$(2))

# $(1) level, $(2) revision, $(3) mode, $(4) corner
define handoff_sdc
$(call handoff_dir,$(1),$(2))/handoff/$(1).$(3).$(4).sdc: $(call handoff_dir,$(1),$(2))/6_final.def $(call handoff_mode_sdc,$(3),$(1)) \
  flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/load.tcl
	@mkdir -p $$(@D)
	@echo "stand-alone $(3) SDC of $(1) revision $(2) at $(4), logs in $$(@D)"
	@$(if $(filter rxl_top,$(1)),$(call pnr_need,$(filter %.lef,$(call pnr_views,$(2))) \
	  $(patsubst %_slow.lib,%_$(call handoff_role,$(4)).lib,$(filter %.lib,$(call pnr_views,$(2))))),true)
	@$$($(1)_$(2)_env) RESULTS_DIR=$(call handoff_dir,$(1),$(2)) SDC_FILE=$(call handoff_mode_sdc,$(3),$(1)) CORNER=$(4) HANDOFF_SDC=$$@.new PORT_SLACK=$$(@:.sdc=.slack) \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/handoff_sdc.tcl >$$(@:.sdc=.write.log) 2>&1 \
	  || { tail -3 $$(@:.sdc=.write.log); rm -f $$@.new; exit 1; }
	@$$($(1)_$(2)_env) RESULTS_DIR=$(call handoff_dir,$(1),$(2)) CORNER=$(4) HANDOFF_SDC=$$@.new PORT_SLACK=$$(@:.sdc=.slack) \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/handoff_sdc_check.tcl >$$(@:.sdc=.check.log) 2>&1 \
	  || { tail -12 $$(@:.sdc=.check.log); rm -f $$@.new; exit 1; }
	@grep '^slack of' $$(@:.sdc=.check.log)
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach rev,a $(if $(filter rxl_sublink,$(level)),,b), \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(rev),$(mode),$(corner)))))))

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(LEVEL),$(REV))/handoff/$(LEVEL).$(mode).$(corner).sdc))

# Files of every level
# The folder is emptied first, so that no SDC of an earlier hand-off that
# sources those procedures stays behind. Each level's sign-off run is named as in
# its configuration, and revision B's sublinks are revision A's.
handoff_views = 6_final.gds 6_final.v 6_final.spef $(1).lef $(foreach role,slow typical fast,$(1)_$(role).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff/$(1).$(mode).$(corner).sdc)) handoff/$(1).spares.csv
handoff_run = build/signoff/$(if $(filter rxl_sublink,$(1)),rxl_sublink,$(1)-$(REV))
handoff_again = signoff run signoff/$(1).toml$(if $(filter rxl_sublink,$(1)),, -D rev=$(REV))

# $(1) level
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)/reports
	@for file in $(call handoff_views,$(1)); do \
	  from=$(call handoff_dir,$(1),$(REV))/$$file; \
	  [ -s $$from ] || { echo "$$from is missing, so run make handoff REV=$(REV)"; exit 1; }; \
	  cp $$from $(HANDOFF_DIR)/$(1)/$$(basename $$file | sed s/^6_final/$(1)/); \
	done
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for check in setup hold; do \
	  report=$(call handoff_run,$(1))/timing/$$mode/$$corner/$$check.rpt; \
	  [ -s $$report ] || { echo "$$report is missing, so run $(call handoff_again,$(1))"; exit 1; }; \
	  cp $$report $(HANDOFF_DIR)/$(1)/reports/$(1).$$mode.$$corner.$$check.rpt; \
	done; done; done
	@nets=$$(ls $(call handoff_run,$(1))/ir 2>/dev/null | sed -n 's/\.log$$//p'); \
	[ -n "$$nets" ] || { echo "$(call handoff_run,$(1))/ir holds no drop per net, so run $(call handoff_again,$(1))"; exit 1; }; \
	for net in $$nets; do \
	  log=$(call handoff_run,$(1))/ir/$$net.log; \
	  grep -q '^Percentage drop' $$log || { echo "$$log holds no drop, so run $(call handoff_again,$(1))"; exit 1; }; \
	  { echo "$$net"; sed -n '/^Supply voltage/,/^Percentage drop/p' $$log; echo; } >>$(HANDOFF_DIR)/$(1)/reports/$(1).ir.rpt; \
	done

endef

handoff-files:
	@rm -rf $(HANDOFF_DIR)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	@grep -l -E '/opt/signoff|at_mean_arrival|mean_clock_arrival|^[[:space:]]*source' $(HANDOFF_DIR)/*/*.sdc; \
	  case $$? in 1) ;; 0) echo "these hand-off SDCs need the sign-off command's procedures"; exit 1;; *) exit 1;; esac
	@echo "hand-off views in $(HANDOFF_DIR)"; ls -R $(HANDOFF_DIR)

.PHONY: handoff handoff-sdc handoff-files
