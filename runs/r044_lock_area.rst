R-044 Sublink utilisation: smaller lane locks at placement
===========================================================

Release 2.2 (run R-043) places the sublink at 60.99% of its core, against the
requirements' 56% (55% to 57%). Release 2.1 (run R-039) placed the same
outline at 56.17%. The difference is the lane lock: it keeps each lane's hits
of the last ten words with their 6-bit offsets (240 flops), a repeat flag for
each (40) and the fourth lane's candidates for the next group (72), with the
comparators and selectors that read them. Synthesis counts 3,200 registers
against release 2.1's 2,835. The outline is the locked die-area limit
(70 x 82.35 um, a core of 5,652.5 um2 with 936.3 um2 of register files), so
57% leaves 2,285.6 um2 for cells and taps, and release 2.2 places 2,511.3.

We tried smaller locks and looked for area elsewhere in the sublink. Each try
is a patch in ``runs/r044/`` that applies to commit ``3cd133c`` with
``git apply``. Each was synthesized and placed with release 2.2's flow
(``make place LEVEL=rxl_sublink REV=a``, then ``make check-floorplan``) on a
15-core machine at 4 threads, and the locks were run in the bench's runs
that hold lock trainings (``vectors``, ``credits``, ``skew`` and
``marker_training``) in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 10

   * - design (patch)
     - registers
     - placed cells (um2)
     - utilisation
     - lock runs
   * - release 2.2's lock, placed again here
     - 3,200
     - 2,511.3
     - 60.99%
     - pass
   * - the same with one write-mask tie per register file and the marker
       flags taken from the deskewed words (``release_lock_flags_ties``)
     - 3,188
     - 2,490.7
     - 60.63%
     - not run
   * - the fourth lane left to later groups, hits kept as bits
       (``deferred_vectors``)
     - 2,905
     - 2,357.0
     - 58.26%
     - later markers
   * - the same with the hits kept as ages (``deferred_counters``)
     - 2,898
     - 2,360.4
     - 58.32%
     - later markers
   * - a new search when the fourth lane is open, with one offset set aside
       and two places kept (``restart``)
     - 2,896
     - 2,309.7
     - 57.43%
     - later markers
   * - the same with the marker flags from the deskewed words
       (``restart_flags``)
     - 2,884
     - 2,302.9
     - 57.31%
     - later markers
   * - the same with one write-mask tie per register file, no hold-off after
       a judged group and two set-aside ages (``restart_final``)
     - 2,877
     - 2,281.1
     - 56.92%
     - later markers
   * - group detection alone, a fourth lane with more than one hit a skew
       error (``group_only``), as a bound
     - 2,867
     - 2,267.0
     - 56.67%
     - not run

The write-mask ties and the marker flags are area that the function does not
need. The flow gave each of the 256 write-mask pins its own tie cell, and one
tie per register file saves 11 um2. The marker flags of the history can come
from a compare on the deskewed word, which drops 12 flops. Together they take
release 2.2's lock from 60.99% to 60.63%.

Every smaller lock locked in every training, with ``REALIGNS`` as expected,
and ``skew`` and ``marker_training`` (without the case added below)
passed. Where the odd lane carries the
pattern, they lock one to three markers later than the bench's checks, which
follow release 2.2's rules, expect::

  odd lanes 2, 3, 0 and 1: aligned on marker 4 of the training, 16 patterns placed, REALIGNS 0
  ERROR: cycle 2494: odd lanes 2, 3, 0 and 1: aligned on marker 4 of the training, expected 3
  dense pattern on lanes 3, 3, 2 and 1: aligned on marker 5 of the training, 475 patterns placed, REALIGNS 0
  two candidates at the first marker: aligned on marker 7 of the training, 7 patterns placed, REALIGNS 0

With those five expected markers changed (``restart_bench.patch``),
``restart_final`` passed the sign-off command's RTL checks on the top
(``--only lock,design,bench,mutants,coverage``): bench 16 of 16, coverage
3 of 3, mutants 2 of 2, with survivors 29 and 108 in the set-aside logic.

Only ``restart_final`` meets the target, 4.5 um2 under 57%, and it does not
keep the receive function. Its fourth lane locks only when one hit is left
within reach of the group, and a hit of that lane after its reach sets that
hit's offset aside for the next search. Where the lane carries the pattern at
more than one offset in the words after its marker at every group, as dense
data at varying offsets does, each search sets another offset aside and the
sublink never locks. Release 2.2's lock takes that case at the second group,
since such hits do not repeat their offsets and the next group keeps only the
marker's age and offset. "Unity-RXL interface", section "Link training",
allows one exception, and this would be a second. The bench had no run
with this pattern, so ``marker_training`` now holds one: the pattern across
two words in every pair of flits on lane 6, from bit 5 and 11 bits later
each time (``+pattern_walk=11``). Release 2.2's lock aligns there, and the
deferred and restarted locks do not::

  pattern on lane 6 from bit 5, 11 bits later each time, lane skew up to 3 and bit offsets, markers 256 apart: aligned 914 cycles after the search started, the pattern sent 483 times, REALIGNS 0
  ERROR: cycle 4634: pattern on lane 6 from bit 5, 11 bits later each time, lane skew up to 3 and bit offsets, markers 256 apart: link not aligned 4224 cycles after the search started, REALIGNS 0

The first line is release 2.2's lock, the second ``restart_final``,
``restart`` and ``deferred_vectors`` alike.

The bound shows why. The group detection alone places at 56.67%, which
leaves 18.6 um2 under 57% for everything that tells a fourth lane's marker
from its data, about 45 flops with no logic at all. Telling them apart for
dense data needs the offset of every hit that can follow the marker within
reach (up to six) or the offsets of every candidate for the next group, which
is what release 2.2's lock keeps.

So the target is missed by three different designs of the lock (release
2.2's, the deferred fourth lane and the restarted search) and by the area
found elsewhere. It stays in ``signoff/pending`` with release 2.2's figure,
and release 2.2 stays the release, not signed off. Not run for any try:
routing, equivalence, the sign-off command beyond the RTL checks above, and
the bench runs outside the four named.
