# Checks of release 2.1's ring ECO on each revision's fixed top

# Nets that the ECO's route pushes aside, found in its trial (run R-038).
# Revision B: the sublink-to-demux net _01408_ runs on M5 beside spare group
# 3, whose new wires take its track.
RING_ECO_PUSHED_a :=
RING_ECO_PUSHED_b := _01408_

# Every rerouted or removed net is one the ECO names or a listed neighbour,
# and no cell changed
ring-eco-nets: $(call ring_eco_dir,$(REV))/6_final.def
	$(PYTHON) checks/eco_nets.py --start build/rxl_top/rev_$(REV)/6_final.def --final $(call ring_eco_dir,$(REV))/6_final.def \
	  --report $(call ring_eco_dir,$(REV))/reports/ring_eco.rpt $(addprefix --pushed ,$(RING_ECO_PUSHED_$(REV)))

.PHONY: ring-eco-nets
