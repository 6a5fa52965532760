# Sign-off of both revisions: every level rebuilt to GDS, the sign-off
# command on each (partitions first, since the top's levels check reads
# their runs), then the project's own checks. Revision B reads revision A's
# stitched netlists, and the sublinks are revision A's in both.

SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Release 1.1's tops are release 1.0's routed tops after the functional ECO,
# and release 1.2's are those after the power grid ECO.
top_eco_dir = build/rxl_top/rev_$(1)/eco
top_release_dir = build/rxl_top/rev_$(1)/grid

signoff:
	$(MAKE) --no-print-directory gds views LEVEL=rxl_sublink REV=a
	$(MAKE) --no-print-directory gds views LEVEL=rxl_demux REV=a
	$(MAKE) --no-print-directory gds LEVEL=rxl_top REV=a
	$(MAKE) --no-print-directory gds views LEVEL=rxl_demux REV=b
	$(MAKE) --no-print-directory gds LEVEL=rxl_top REV=b
	$(MAKE) --no-print-directory eco-copy eco-synth
	$(MAKE) --no-print-directory function-eco REV=a
	$(MAKE) --no-print-directory function-eco REV=b
	$(MAKE) --no-print-directory grid-eco REV=a
	$(MAKE) --no-print-directory grid-eco REV=b
	signoff run signoff/rxl_sublink.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_demux.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_top_grid.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_demux.toml -D rev=b -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rxl_top_grid.toml -D rev=b -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory signoff-checks

# Each check runs even when one before it fails, and the target fails if any did.
signoff-checks:
	@status=0; \
	for step in "scan-shift LEVEL=rxl_sublink" "scan-shift LEVEL=rxl_demux" \
	    "scan-shift LEVEL=rxl_top SCAN_NETLIST=$(call top_release_dir,a)/6_final.v" \
	    "scan-shift LEVEL=rxl_demux REV=b" "scan-shift LEVEL=rxl_top REV=b SCAN_NETLIST=$(call top_release_dir,b)/6_final.v" \
	    "shift-links LEVEL=rxl_sublink REV=a" "shift-links LEVEL=rxl_demux REV=a" "shift-links LEVEL=rxl_top REV=a" \
	    "shift-links LEVEL=rxl_demux REV=b" "shift-links LEVEL=rxl_top REV=b" \
	    reset-check reset-check-netlist \
	    "targets LEVEL=rxl_sublink REV=a" "targets LEVEL=rxl_demux REV=a" \
	    "targets LEVEL=rxl_top REV=a TARGETS_DEF=$(call top_release_dir,a)/6_final.def" \
	    "targets LEVEL=rxl_demux REV=b" "targets LEVEL=rxl_top REV=b TARGETS_DEF=$(call top_release_dir,b)/6_final.def" \
	    "flat-timing REV=a FLAT_TOP_DIR=$(call top_release_dir,a)" "top-ir REV=a" \
	    "flat-timing REV=b FLAT_TOP_DIR=$(call top_release_dir,b)" "top-ir REV=b" \
	    pin-compare sublink-gds partition-gds "eco-layout REV=a" "eco-layout REV=b" \
	    "grid-layout REV=a" "grid-layout REV=b" eco-frozen \
	    "equiv-final LEVEL=rxl_sublink REV=a" "equiv-final LEVEL=rxl_demux REV=a" "equiv-final LEVEL=rxl_demux REV=b" \
	    "equiv-final LEVEL=rxl_top REV=a" "equiv-final LEVEL=rxl_top REV=b" "equiv-eco REV=a" "equiv-eco REV=b"; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	exit $$status

# The top's drop over the demux with the demux's current where its own run
# draws it, a cross-check of the command's figure, which puts the block's
# whole current on three nodes of each strap. The V6 arrays' cuts are read
# from the layout.
top-ir:
	$(PYTHON) checks/top_ir.py --top build/signoff/rxl_top-grid-$(REV) --demux build/signoff/rxl_demux-$(REV) \
	  --top-def $(call top_release_dir,$(REV))/6_final.def --demux-def build/rxl_demux/rev_$(REV)/6_final.def \
	  --limits signoff/rxl_top.limits.toml

# Revision B against revision A, on both revisions' tops
# Revision B gives up 13.2 um along the east edge. Every other pin, the M7
# supply pins among them, keeps its shapes, and the east pins move with the
# edge. The straps that the power grid ECO put over each revision's demux,
# from its halo at y = 99.81 um, are listed apart.
REV_B_EAST_SHIFT := 13.2
OWN_STRAPS_FROM := 99.81

pin-compare:
	$(PYTHON) checks/pin_compare.py --old $(call top_release_dir,a)/6_final.def --new $(call top_release_dir,b)/6_final.def \
	  --east-shift $(REV_B_EAST_SHIFT) --supply-layer M7 --own-straps-from $(OWN_STRAPS_FROM)

# The sublink's layout in both tops against its own GDS, and its four places
sublink-gds:
	$(PYTHON) checks/gds_identity.py --cell rxl_sublink --own build/rxl_sublink/rev_a/6_final.gds \
	  --top $(call top_release_dir,a)/6_final.gds --top $(call top_release_dir,b)/6_final.gds --copies 4

# The partitions of release 1.1 are release 1.0's, byte for byte: the sha256
# of each partition's GDS in run R-022
RELEASE_1_0_GDS := \
  build/rxl_sublink/rev_a/6_final.gds:19130c8f4e3516181727b66a7ee16555e4c95fb5267ce8a06711505bd08f05d7 \
  build/rxl_demux/rev_a/6_final.gds:8fb8fbaab8337ff7c0845c781bb55a9f36c0216b9100df54c5eb7f2e9c419935 \
  build/rxl_demux/rev_b/6_final.gds:0b142be2afdac260e66c00a33617a0c82ea991b7021477e9ead972380ad74b84

partition-gds:
	@status=0; for entry in $(RELEASE_1_0_GDS); do \
	  file=$${entry%%:*}; expected=$${entry##*:}; \
	  found=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$found" = "$$expected" ]; then echo "PASS  $$file $$found"; \
	  else echo "FAIL  $$file $${found:-missing}, release 1.0 $$expected"; status=1; fi; \
	done; exit $$status

# What the functional ECO changed in a top's DEF against release 1.0's: one
# cell and three nets at most, and nothing else moved
eco-layout:
	$(PYTHON) checks/def_compare.py --old build/rxl_top/rev_$(REV)/6_final.def --new $(call top_eco_dir,$(REV))/6_final.def \
	  --max-added 1 --max-nets 3

# What the power grid ECO changed against release 1.1's top: supply straps,
# vias and pins, and no more signal nets than the new straps displace, with
# the one net in revision B that the router moved beside them
GRID_ECO_NETS_a := 4
GRID_ECO_NETS_b := 3

grid-layout:
	$(PYTHON) checks/def_compare.py --old $(call top_eco_dir,$(REV))/6_final.def --new $(call top_release_dir,$(REV))/6_final.def \
	  --max-added 0 --max-nets $(GRID_ECO_NETS_$(REV)) --supply
	cmp $(call top_eco_dir,$(REV))/6_final.v $(call top_release_dir,$(REV))/6_final.v
	@echo "PASS  the netlist of the top is release 1.1's"

.PHONY: signoff signoff-checks top-ir pin-compare sublink-gds partition-gds eco-layout grid-layout
