R-004 CI on a clean clone
=========================

``.ci/run`` ran on a fresh clone beside the locked limits, with an empty
HOME, at commit ``5df885f`` plus the pin plans of the two new ports. It
passed in 13 min 51 s (real), with the mutant check at eight cores.

====================================  ==========================================
step                                  result
====================================  ==========================================
model tests, vector cases             38 tests pass, the cases are current
lock, design, bench, mutants          PASS (mutants 26 of 30 and the control bar)
synthesis                             sublink 14,215, demux 28,167, top 3,190 cells
demux through placement, scan         +29 ps, 48.7% (listed), 8 chains of 822 and 823
equivalence of the stitched demux     EQUIVALENT
early sign-off, every level           PARTIAL with nothing failing
floorplan and scan targets            met, but for the listed utilisation
====================================  ==========================================

The first two attempts failed and were fixed: the sign-off command refused
two lists of open items (the testbench rows moved into ``signoff/pending``),
and the demux pin plan did not yet place the new ``flit_valid`` port.

Five mutants survived in the mutant check, which still met its bars. Each
gets a better test. The placed demux at descriptor depth 6 meets the period
with 29 ps to spare at the slow corner, and its hold misses by 8 ps before
the clock tree and hold repair.
