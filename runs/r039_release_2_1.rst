R-039 Release 2.1: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit 749dacd, with an empty build folder and an empty environment but for
the tool paths, on the 15-core machine. It synthesised every level, laid
out release 2.0's five layouts again and held their GDS to run R-036's
checksums (``make base-gds``), applied the two patches in ``eco/`` to a copy
and synthesised it, ran the ring ECO on both tops, ran the sign-off command
on every level (the tops through ``signoff/rxl_top_ring.toml``, then
revision B's second frozen check), and then ``make signoff-checks`` on the
fixed tops. It started at 12:24:15 UTC and ended at 14:32:23 UTC (2 h 8 min), with
exit 0 and no failed check. Its figures are in ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-ring-a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-ring-b: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PARTIAL rxl_top-ring-b-logic (not signed off): 1 passed; not run: ...

Every level of both revisions is signed off, and ``signoff/pending`` is
empty. The last line is revision B's second frozen check, which runs its
frozen check alone (``--only frozen``): ports and logic of B's fixed top
against revision A's fixed netlist, 0 changes each. The ECO configurations'
frozen tables (base layers, placement, clock tree, ports, pins, pin order,
outline) passed 7 of 7 in both revisions, with these figures:

==================  ==========  ==========  =====
figure              revision A  revision B  goal
==================  ==========  ==========  =====
cells_added         0           0           0
cells_removed       0           0           0
cells_resized       0           0           0
cells_moved         0           0           0
nets_rerouted       56          57          56, 57
==================  ==========  ==========  =====

Base and ECO
------------

``make base-gds`` found release 2.0's five GDS files equal to run R-036's
(first 16 hex digits of each SHA-256)::

    PASS  build/rxl_sublink/rev_a/6_final.gds 099cc8493dc3510d
    PASS  build/rxl_demux/rev_a/6_final.gds 7004cebe04f0b685
    PASS  build/rxl_demux/rev_b/6_final.gds 08819ebdd5951c2b
    PASS  build/rxl_top/rev_a/6_final.gds ec05009364461a1c
    PASS  build/rxl_top/rev_b/6_final.gds e963901eeae4b3a6
    BASE GDS PASS, the five GDS files are run R-036's

Synthesis of the patched copy kept all 960 registers and clock gates under
release 2.0's names. The ring ECO gave the same mapping, nets and figures in
both revisions as its trials in run R-038: 23 spare gates of groups 0 to 3,
23 new nets, 33 nets with changed pins, 23 unused spare output nets
removed, and in revision B ``_01408_`` pushed aside
(``make ring-eco-nets``, both pass). The fixed tops' GDS begin
``c225a3d05041bc0e`` (A) and ``935bd9521f1aa4de`` (B) in SHA-256. The
changed layers are M2 to M7 and
V1 to V6. The longest new net is ``ring_eco_new_node6``, 130.0 um (A) and
124.7 um (B), and the worst slew on a new net is 209.4 ps (A) and 211.2 ps
(B) against the 320 ps limit. The sublink's GDS is the same in both fixed
tops and in its own GDS (``make sublink-gds``).

The fixed tops, with the new nets in yellow and the used spare gates
marked, are ``img/rxl_top_ring_eco.png`` (``_b`` for revision B), and the
band's west end, where all of the change lies, is
``img/rxl_top_ring_eco_west.png``.

.. image:: img/rxl_top_ring_eco_west.png

Figures
-------

Timing is the sign-off command's, with extracted parasitics, setup at SS
and hold at FF, beside release 2.0's (R-036). The link hold is the worst
hold at FF into a scan flop's SI in shift (``make shift-links``), for the
tops over the flat design with the partitions.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level, revision
     - setup, func
     - hold, func
     - setup, shift
     - link hold, shift
     - IR drop (command)
     - release 2.0, setup / hold / link
   * - ``rxl_sublink``
     - +3.55 ps
     - +1.14 ps
     - +3.55 ps
     - +5.11 ps
     - 0.47%
     - +3.55 / +1.14 / +5.11 ps
   * - ``rxl_demux``, A
     - +5.29 ps
     - +2.43 ps
     - +5.29 ps
     - +5.51 ps
     - 0.55%
     - +5.29 / +2.43 / +5.51 ps
   * - ``rxl_top`` after the ECO, A
     - +113.6 ps
     - +8.97 ps
     - +4,737 ps
     - +5.11 ps, 18,897 of 18,897 timed
     - 1.16% VDD, 1.17% VSS
     - +113.6 / +8.97 / +5.11 ps
   * - ``rxl_demux``, B
     - +6.52 ps
     - +3.67 ps
     - +6.52 ps
     - +5.69 ps
     - 0.50%
     - +6.52 / +3.67 / +5.69 ps
   * - ``rxl_top`` after the ECO, B
     - +126.1 ps
     - +8.21 ps
     - +4,893 ps
     - +5.11 ps, 18,897 of 18,897 timed
     - 1.16% VDD, 1.17% VSS
     - +126.1 / +8.18 / +5.11 ps

The partitions are release 2.0's layouts, so their figures are R-036's. At
the tops the ECO moved the worst setup of revision A by 0.008 ps and the
worst hold of revision B by +0.03 ps. The ring's own paths are far from
binding: the node bits' new inputs have +7.7 ns of setup and at least
+72.6 ps of hold at the stage's own timing (R-038). The worst paths of every
mode and corner at both tops, with their largest stages, are in
``r039_release_2_1_paths.rst``.

Other checks, all passed:

- Flat timing across the levels with the fixed tops: setup +53.0 ps and
  hold +2.2 ps in func in both revisions (R-036: the same), shift setup
  +3,854 ps (A) and +3,369 ps (B). The demux's band inputs arrive at the
  earliest 20.9 ps (A) and 23.8 ps (B) after the demux's mean clock
  arrival, against the 20 ps that its constraints promise (R-036: 20.8 and
  23.8 ps).
- The top's drop by ``make top-ir``: 0.80% in both nets and revisions.
- Scan shift through every chain of every level, the fixed tops through
  their own netlists.
- The four-state reset check on the patched file list and on both fixed
  tops with the final partition netlists (RESET PASS, LANE_MAP0 read back
  with node 127).
- Every bench run on the patched copy in the simulator, the addressing
  run and the ring of twelve included (``make eco-sim``), and both new
  runs failing on release 2.0's RTL for their own fault
  (``make eco-frozen``).
- Spare reach on the fixed tops, counted to free spares only: 27.2 um to a
  group and 30.5 um to a flop (A), 27.0 and 30.3 um (B), within 30 and 40
  um. Each fixed top has 23 spares in use and 49 free.
- Pin comparison of the fixed tops, targets of every level, and the spare
  checks' own tests.
- Equivalence, every point decided: the sublink 953 of 953 points, the
  demux 3,466 of 3,466 in each revision, and each fixed top against the
  patched RTL 3,184 of 3,184, its 18 spare flops at their own ports
  (``make equiv-eco``). ``make equiv-faults`` with the fixed tops: each
  netlist passed unchanged, and all five faults of each revision failed
  the proof (a sublink flag, a demux write slot, the top's ring output and
  CRC, and a used spare gate's input moved to its tie).

The sign-off command's bench, gate-level runs, coverage and mutants ran on
the patched copy: ``rx_gbps`` 1,151.8, ``replay_latency_cycles`` 11,
coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20 at the
top. The draw is release 2.0's, mutant for mutant, since the patch changes
only ``rxl_ring.sv`` and the draw follows the design's structure. No mutant
falls in the ring's new logic; the one mutant in ``rxl_ring.sv`` inverts
``held_lane_map[19]``. Control mutant 109 (the deskew clear held at 0)
survives, as since R-005. The new logic is covered by the addressing phases
of the ``ring`` run, which fail on release 2.0's RTL.

Not checked
-----------

- The ring of twelve runs on the patched RTL only, since it reads the
  nodes' registers by hierarchy. On one block, release 2.0 and 2.1 differ
  only in the returned node field, which the gate-level runs of the
  ``ring`` run check on both fixed netlists.
- The top's minimum-period check on revision B's demux clock pin reads
  +0.004 ps at SS, in this run and in R-036 alike. It comes from the demux
  view's minimum period, not from a path, and its cause was not analysed.
