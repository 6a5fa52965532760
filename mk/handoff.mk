# Hand-off views of every level and revision, gathered in build/handoff/REV:
# GDS, LEF, Liberty by corner, netlist, SPEF and the SDC of each mode

HANDOFF_DIR = build/handoff/rev_$(REV)
HANDOFF_LEVELS := rxl_sublink rxl_demux rxl_top

handoff:
	$(MAKE) --no-print-directory gds LEVEL=rxl_sublink REV=a
	$(MAKE) --no-print-directory views LEVEL=rxl_sublink REV=a
	$(MAKE) --no-print-directory gds LEVEL=rxl_demux REV=$(REV)
	$(MAKE) --no-print-directory views LEVEL=rxl_demux REV=$(REV)
	$(MAKE) --no-print-directory gds LEVEL=rxl_top REV=$(REV)
	$(MAKE) --no-print-directory views LEVEL=rxl_top REV=$(REV)
	@mkdir -p $(HANDOFF_DIR)
	@for level in $(HANDOFF_LEVELS); do \
	  rev=$$([ $$level = rxl_sublink ] && echo a || echo $(REV)); \
	  from=build/$$level/rev_$$rev; \
	  to=$(HANDOFF_DIR)/$$level; \
	  mkdir -p $$to; \
	  cp $$from/6_final.gds $$to/$$level.gds; \
	  cp $$from/6_final.v $$to/$$level.v; \
	  cp $$from/6_final.spef $$to/$$level.spef; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$to/; \
	  cp $$from/$$level.lef $$from/$${level}_slow.lib $$from/$${level}_typical.lib $$from/$${level}_fast.lib $$to/; \
	done
	@echo "hand-off views in $(HANDOFF_DIR)"; ls -R $(HANDOFF_DIR)

.PHONY: handoff
