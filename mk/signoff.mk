# Sign-off of both revisions: every level laid out from the RTL to GDS, the
# partitions' GDS held to release 2.0's checksums, the sign-off command on
# each level (partitions first, since the top's levels check reads their
# runs), the power runs at each load, then the project's own checks.
# Revision B reads revision A's stitched netlists, and the sublinks are
# revision A's in both.

SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory gds views LEVEL=rxl_sublink REV=a
	$(MAKE) --no-print-directory gds views LEVEL=rxl_demux REV=a
	$(MAKE) --no-print-directory gds LEVEL=rxl_top REV=a
	$(MAKE) --no-print-directory gds views LEVEL=rxl_demux REV=b
	$(MAKE) --no-print-directory gds LEVEL=rxl_top REV=b
	$(MAKE) --no-print-directory base-gds
	signoff run signoff/rxl_sublink.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_demux.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_demux.toml -D rev=b -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_top.toml -D rev=b -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory -j $(POWER_JOBS) power-loads
	$(MAKE) --no-print-directory power-breakdowns power-levers
	$(MAKE) --no-print-directory signoff-checks

# Power at each load
# Every level runs the power check alone in each load's configuration, whose
# other checks are the whole configuration's. A top counts each partition at
# the partition's run of the same load, so those runs come first, and
# checks/partition_power.py hands their figures to the top's configuration.
POWER_LOADS := sustained light idle
POWER_JOBS ?= 3
POWER_CORES ?= 4
power_runs := $(foreach load,$(POWER_LOADS),rxl_sublink-$(load) $(foreach rev,a b,rxl_demux-$(rev)-$(load) rxl_top-$(rev)-$(load)))

power-loads: $(addprefix power-run-,$(power_runs))

power-run-rxl_sublink-%:
	signoff run signoff/rxl_sublink_load.toml -D load=$* --only power -j $(POWER_CORES)
$(foreach rev,a b,$(eval power-run-rxl_demux-$(rev)-%: ; \
	signoff run signoff/rxl_demux_load.toml -D rev=$(rev) -D load=$$* --only power -j $(POWER_CORES)))
$(foreach rev,a b,$(eval power-run-rxl_top-$(rev)-%: power-run-rxl_sublink-% power-run-rxl_demux-$(rev)-% ; \
	$(PYTHON) checks/partition_power.py --load $$* --rev $(rev) --out build/power/rxl_top-$(rev)-$$*.partitions.toml && \
	signoff run signoff/rxl_top_load.toml -D rev=$(rev) -D load=$$* --only power -j $(POWER_CORES)))

# Revision A's breakdown at every level and load
power-breakdowns:
	@status=0; \
	for run in $(filter rxl_sublink-% %-a-%,$(power_runs)); do \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN=build/signoff/$$run || status=1; \
	done; \
	exit $$status

# What each lever could save at each level and load of revision A, estimated
# from the measured activity and the breakdowns' clock-pin pass
power-levers:
	$(PYTHON) checks/power_levers.py --rev a --out build/power/levers.csv

# Each check runs even when one before it fails, and the target fails if any did.
signoff-checks:
	@status=0; \
	for step in "scan-shift LEVEL=rxl_sublink" "scan-shift LEVEL=rxl_demux" "scan-shift LEVEL=rxl_top" \
	    "scan-shift LEVEL=rxl_demux REV=b" "scan-shift LEVEL=rxl_top REV=b" \
	    "shift-links LEVEL=rxl_sublink REV=a" "shift-links LEVEL=rxl_demux REV=a" "shift-links LEVEL=rxl_top REV=a" \
	    "shift-links LEVEL=rxl_demux REV=b" "shift-links LEVEL=rxl_top REV=b" \
	    reset-check reset-check-netlist \
	    "targets LEVEL=rxl_sublink REV=a" "targets LEVEL=rxl_demux REV=a" "targets LEVEL=rxl_top REV=a" \
	    "targets LEVEL=rxl_demux REV=b" "targets LEVEL=rxl_top REV=b" \
	    "spare-reach LEVEL=rxl_sublink REV=a" "spare-reach LEVEL=rxl_demux REV=a" "spare-reach LEVEL=rxl_top REV=a" \
	    "spare-reach LEVEL=rxl_demux REV=b" "spare-reach LEVEL=rxl_top REV=b" spare-tests \
	    "flat-timing REV=a" "top-ir REV=a" "flat-timing REV=b" "top-ir REV=b" \
	    pin-compare sublink-gds \
	    "equiv-final LEVEL=rxl_sublink REV=a" "equiv-final LEVEL=rxl_demux REV=a" "equiv-final LEVEL=rxl_demux REV=b" \
	    "equiv-final LEVEL=rxl_top REV=a" "equiv-final LEVEL=rxl_top REV=b" "equiv-faults REV=a" "equiv-faults REV=b" \
	    "spare-list LEVEL=rxl_top REV=a" "spare-list LEVEL=rxl_top REV=b"; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	exit $$status

# The top's drop over the demux with the demux's current where its own run
# draws it, a cross-check of the command's figure, which puts the block's
# whole current on three nodes of each strap. The V6 arrays' cuts are read
# from the layout.
top-ir:
	$(PYTHON) checks/top_ir.py --top build/signoff/rxl_top-$(REV) --demux build/signoff/rxl_demux-$(REV) \
	  --top-def build/rxl_top/rev_$(REV)/6_final.def --demux-def build/rxl_demux/rev_$(REV)/6_final.def \
	  --limits signoff/rxl_top.limits.toml

# Revision B against revision A, on both revisions' tops
# Revision B gives up 13.2 um along the east edge. Every other pin, the M7
# supply pins among them, keeps its shapes, and the east pins move with the
# edge. The M7 straps over each revision's demux, from its halo at
# y = 99.81 um, follow that revision's demux and are listed apart.
REV_B_EAST_SHIFT := 13.2
OWN_STRAPS_FROM := 99.81

pin-compare:
	$(PYTHON) checks/pin_compare.py --old build/rxl_top/rev_a/6_final.def --new build/rxl_top/rev_b/6_final.def \
	  --east-shift $(REV_B_EAST_SHIFT) --supply-layer M7 --own-straps-from $(OWN_STRAPS_FROM)

# The sublink's layout in both tops against its own GDS, and its four places
sublink-gds:
	$(PYTHON) checks/gds_identity.py --cell rxl_sublink --own build/rxl_sublink/rev_a/6_final.gds \
	  --top build/rxl_top/rev_a/6_final.gds --top build/rxl_top/rev_b/6_final.gds --copies 4

.PHONY: signoff signoff-checks top-ir pin-compare sublink-gds power-loads power-breakdowns power-levers
