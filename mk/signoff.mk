# Sign-off of both revisions of release 2.1: release 2.0's layouts rebuilt to
# GDS and held to its checksums, the patched copy synthesized, the ring ECO
# on each top, the sign-off command on every level (partitions first, since
# the top's levels check reads their runs) with the tops through the ECO's
# configurations, then the project's own checks on the fixed tops. Revision B
# reads revision A's stitched netlists, and the sublinks are revision A's in
# both.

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
	$(MAKE) --no-print-directory eco-copy eco-synth
	$(MAKE) --no-print-directory ring-eco REV=a
	$(MAKE) --no-print-directory ring-eco REV=b
	signoff run signoff/rxl_sublink.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_demux.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_top_ring.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_demux.toml -D rev=b -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_top_ring.toml -D rev=b -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_top_ring_b_logic.toml --only frozen --out build/signoff/rxl_top-ring-b-logic -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory signoff-checks

# Each check runs even when one before it fails, and the target fails if any did.
signoff-checks:
	@status=0; \
	for step in "scan-shift LEVEL=rxl_sublink" "scan-shift LEVEL=rxl_demux" "scan-shift LEVEL=rxl_demux REV=b" \
	    "scan-shift LEVEL=rxl_top SCAN_NETLIST=$(call ring_eco_dir,a)/6_final.v" \
	    "scan-shift LEVEL=rxl_top REV=b SCAN_NETLIST=$(call ring_eco_dir,b)/6_final.v" \
	    "shift-links LEVEL=rxl_sublink REV=a" "shift-links LEVEL=rxl_demux REV=a" "shift-links LEVEL=rxl_demux REV=b" \
	    "shift-links LEVEL=rxl_top REV=a SHIFT_LINKS_TOP=ring" "shift-links LEVEL=rxl_top REV=b SHIFT_LINKS_TOP=ring" \
	    eco-reset-check "eco-reset-check-netlist REV=a" "eco-reset-check-netlist REV=b" eco-sim eco-frozen \
	    "targets LEVEL=rxl_sublink REV=a" "targets LEVEL=rxl_demux REV=a" "targets LEVEL=rxl_top REV=a" \
	    "targets LEVEL=rxl_demux REV=b" "targets LEVEL=rxl_top REV=b" \
	    "spare-reach LEVEL=rxl_sublink REV=a" "spare-reach LEVEL=rxl_demux REV=a" "spare-reach LEVEL=rxl_demux REV=b" \
	    "spare-reach LEVEL=rxl_top REV=a SPARE_STAGE=ring" "spare-reach LEVEL=rxl_top REV=b SPARE_STAGE=ring" spare-tests \
	    "ring-eco-nets REV=a" "ring-eco-nets REV=b" \
	    "flat-timing REV=a FLAT_TOP_DIR=$(call ring_eco_dir,a)" "top-ir REV=a" \
	    "flat-timing REV=b FLAT_TOP_DIR=$(call ring_eco_dir,b)" "top-ir REV=b" \
	    pin-compare sublink-gds \
	    "equiv-final LEVEL=rxl_sublink REV=a" "equiv-final LEVEL=rxl_demux REV=a" "equiv-final LEVEL=rxl_demux REV=b" \
	    "equiv-eco REV=a" "equiv-eco REV=b" "equiv-faults REV=a EQUIV_FAULTS_STAGE=ring" "equiv-faults REV=b EQUIV_FAULTS_STAGE=ring"; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	exit $$status

# The top's drop over the demux with the demux's current where its own run
# draws it, a cross-check of the command's figure, which puts the block's
# whole current on three nodes of each strap. The V6 arrays' cuts are read
# from the layout.
top-ir:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) checks/top_ir.py --top build/signoff/rxl_top-ring-$(REV) --demux build/signoff/rxl_demux-$(REV) \
	  --top-def $(call ring_eco_dir,$(REV))/6_final.def --demux-def build/rxl_demux/rev_$(REV)/6_final.def \
	  --limits signoff/rxl_top.limits.toml

# Revision B against revision A, on both revisions' tops
# Revision B gives up 13.2 um along the east edge. Every other pin, the M7
# supply pins among them, keeps its shapes, and the east pins move with the
# edge. The M7 straps over each revision's demux, from its halo at
# y = 99.81 um, follow that revision's demux and are listed apart.
REV_B_EAST_SHIFT := 13.2
OWN_STRAPS_FROM := 99.81

pin-compare:
	$(PYTHON) checks/pin_compare.py --old $(call ring_eco_dir,a)/6_final.def --new $(call ring_eco_dir,b)/6_final.def \
	  --east-shift $(REV_B_EAST_SHIFT) --supply-layer M7 --own-straps-from $(OWN_STRAPS_FROM)

# The sublink's layout in both tops against its own GDS, and its four places
sublink-gds:
	$(PYTHON) checks/gds_identity.py --cell rxl_sublink --own build/rxl_sublink/rev_a/6_final.gds \
	  --top $(call ring_eco_dir,a)/6_final.gds --top $(call ring_eco_dir,b)/6_final.gds --copies 4

.PHONY: signoff signoff-checks top-ir pin-compare sublink-gds
