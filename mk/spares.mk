# Spare cells: their reach from every register of a level, the hand-off list
# of each spare input's tie cell or scan chain place, and the checks' own tests

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Reach budgets in um, from a register's centre to the nearest point of a
# spare group and to the centre of the nearest spare flop ("Unity-RXL
# specification", section "Spare cells")
SPARE_REACH_GROUP_UM_rxl_sublink ?= 30
SPARE_REACH_FLOP_UM_rxl_sublink ?= 40
SPARE_REACH_GROUP_UM_rxl_demux ?= 30
SPARE_REACH_FLOP_UM_rxl_demux ?= 40
SPARE_REACH_GROUP_UM_rxl_top ?= 30
SPARE_REACH_FLOP_UM_rxl_top ?= 40

# The sublink has one layout for both revisions. SPARE_STAGE names a
# layout's later folder inside the revision's, such as an ECO's, and
# SPARE_DEF and SPARE_NETLIST name any other.
SPARE_STAGE ?=
spare_rev = $(if $(filter rxl_sublink,$(LEVEL)),a,$(REV))
spare_dir = build/$(LEVEL)/rev_$(spare_rev)$(if $(SPARE_STAGE),/$(SPARE_STAGE))
spare_name = $(LEVEL)_rev_$(spare_rev)$(if $(SPARE_STAGE),_$(SPARE_STAGE))
SPARE_DEF ?= $(spare_dir)/6_final.def
SPARE_NETLIST ?= $(spare_dir)/6_final.v
spare_reports = build/checks/spares

define spare_arguments
	@case "$(LEVEL)" in rxl_sublink|rxl_demux|rxl_top) ;; *) echo "LEVEL must be rxl_sublink, rxl_demux or rxl_top"; exit 1;; esac
	@case "$(spare_rev)" in a|b) ;; *) echo "REV must be a or b"; exit 1;; esac
	@mkdir -p $(spare_reports)
endef

spare-reach:
	$(spare_arguments)
	@test -n "$(SPARE_REACH_GROUP_UM_$(LEVEL))" -a -n "$(SPARE_REACH_FLOP_UM_$(LEVEL))" \
	  || { echo "no reach budget for $(LEVEL)"; exit 1; }
	@$(PYTHON) checks/spare_reach.py --level $(LEVEL) --rev $(spare_rev) --def $(SPARE_DEF) \
	  --platform $(PLATFORM_DIR) --max-group-um $(SPARE_REACH_GROUP_UM_$(LEVEL)) --max-flop-um $(SPARE_REACH_FLOP_UM_$(LEVEL)) \
	  >$(spare_reports)/$(spare_name).reach.rpt 2>&1; code=$$?; \
	  cat $(spare_reports)/$(spare_name).reach.rpt; exit $$code

# One row for each input pin of each spare cell, and one for a cell without
# inputs. x and y are the cell's placed origin. A flop's SI, SE and CLK rows
# give its chain's scan input, its place on the chain counted from there,
# and its clock, in place of a tie cell. The use column says whether the
# cell is used, free or one of its group's tie cells.
spare-list:
	$(spare_arguments)
	@$(PYTHON) checks/spare_list.py --level $(LEVEL) --rev $(spare_rev) --verilog $(SPARE_NETLIST) \
	  --def $(SPARE_DEF) --platform $(PLATFORM_DIR) --out $(spare_dir)/handoff/$(LEVEL).spares.csv \
	  >$(spare_reports)/$(spare_name).list.log 2>&1; code=$$?; \
	  cat $(spare_reports)/$(spare_name).list.log; exit $$code

# Both checks on a small hand-written level and on copies of it with one
# fault each, in a few seconds
spare-tests:
	@$(PYTHON) tests/spares/run_faults.py --platform $(PLATFORM_DIR) --out $(spare_reports)/tests

.PHONY: spare-reach spare-list spare-tests
