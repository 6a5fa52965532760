R-033 Release 1.2: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit df44fbd, with an empty build folder and an empty environment but
for the tool paths, on the 15-core machine. It synthesised every level,
rebuilt release 1.0's layouts of both revisions, made the ECO's patched
copy and its synthesis, ran release 1.1's functional ECO and release 1.2's
power grid ECO on both routed tops, ran the sign-off command on every level
(partitions first, the tops through ``signoff/rxl_top_grid.toml``), and
then ``make signoff-checks``. It started at 04:02:08 UTC and ended at
05:44:46 UTC (1 h 43 min), with exit 0 and no failed check. Its figures
are in ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-grid-a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-grid-b: 30 passed; not applicable: antenna, rebuilt, faults, record

Every level of both revisions is signed off, with nothing on the pending
list for these configurations. The tops' IR lines::

    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1613 % (at most 2), 8.13 mV at u_sublink1 (116.984, 47.424)
            drop/VSS: 1.1674 % (at most 2), 8.17 mV at u_sublink1 (116.984, 47.04)

They read the same in both revisions, since the worst node is in the
second sublink, whose layout and arrays are alike in both.

Layouts
-------

Release 1.0's five layouts came out the same, byte for byte, as in runs
R-022 and R-029, and so did release 1.1's tops (first 16 hex digits of each
GDS's SHA-256; ``make partition-gds`` compares the partitions' full
checksums with R-022's)::

    rxl_sublink/rev_a/6_final.gds      19130c8f4e351618
    rxl_demux/rev_a/6_final.gds        8fb8fbaab8337ff7
    rxl_demux/rev_b/6_final.gds        0b142be2afdac260
    rxl_top/rev_a/6_final.gds          5c1b1ec7f52ba6bc   (release 1.0's top)
    rxl_top/rev_b/6_final.gds          3acbd8c0b858cc9a   (release 1.0's top)
    rxl_top/rev_a/eco/6_final.gds      02eb71a547ec5212   (release 1.1's top)
    rxl_top/rev_b/eco/6_final.gds      13880cad33eefde8   (release 1.1's top)
    rxl_top/rev_a/grid/6_final.gds     9de9bd01a3aaee5d   (release 1.2's top)
    rxl_top/rev_b/grid/6_final.gds     b49de08cab8ee45d   (release 1.2's top)

Release 1.2's tops are the same as those of the trial sign-offs (R-032).

Figures
-------

Timing is the sign-off command's, with extracted parasitics, setup at SS
and hold at FF. The link hold is the worst hold at FF into a scan flop's SI
in shift (``make shift-links``, OpenSTA with the kit's Liberty), for the
tops over the flat design with the partitions.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level, revision
     - setup, func
     - hold, func
     - setup, shift
     - hold, shift
     - link hold, shift
     - IR drop (command)
   * - ``rxl_sublink``
     - +4.7 ps
     - +1.1 ps
     - +4.7 ps
     - +1.1 ps
     - +4.48 ps
     - 0.47%
   * - ``rxl_demux``, A
     - +5.5 ps
     - +0.8 ps
     - +5.5 ps
     - +0.8 ps
     - +1.84 ps
     - 0.54%
   * - ``rxl_top``, A
     - +133.6 ps
     - +5.7 ps
     - +4,769.9 ps
     - +5.7 ps
     - +1.84 ps (flat, in the demux)
     - 1.17%
   * - ``rxl_demux``, B
     - +16.5 ps
     - +3.0 ps
     - +16.5 ps
     - +3.0 ps
     - +4.44 ps
     - 0.53%
   * - ``rxl_top``, B
     - +100.8 ps
     - +6.4 ps
     - +5,109.2 ps
     - +6.4 ps
     - +4.42 ps (flat, in the demux)
     - 1.17%

Other figures of the same run:

* **The power grid ECO** (``[frozen]`` figures of each top):
  ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
  0, ``nets_rerouted`` 6 (A) and 5 (B), within every goal. ``make
  grid-layout``: no cell changed, signal pins unchanged, 4 (A) and 3 (B)
  signal nets with other wires, V6 arrays 1,257 to 1,296 (VDD) and 1,259
  to 1,311 (VSS) in revision A, and the netlist the same file as release
  1.1's.
* **IR drop**: the command's drop at the demux is 3.57 mV (VDD) and
  5.82 mV (VSS) in revision A, 3.89 and 4.82 mV in revision B. ``make
  top-ir`` reproduced the first within 4% from the command's injections and
  read 0.79% to 0.80% with the demux's own current.
* **Signal wire on M7**: 1,451.5 um (A) and 1,285.8 um (B), against
  1,459.6 and 1,286.9 um in release 1.1.
* **Flat timing** across the levels: setup +59 ps and hold +2 ps in func
  in both revisions, shift setup +3,790 ps (A) and +3,644 ps (B), shift
  hold +2 ps. The demux's band inputs arrive 6 ps (A) and 2 ps (B) later
  than its 20 ps promise asks.
* **Utilisation and cells**: as in release 1.1 (55.88%, 44.87% and 48.17%
  at placement; SLVT shares 14.4%, 23.1% and 10.6% in A, 21.4% and 21.5%
  in B).
* **DRC and router faults**: 0 at every level.
* **Benches**: ``rx_gbps`` 1,151.8 and ``replay_latency_cycles`` 11.
  Coverage 100% of lines and branches at every level. Mutants of the top
  (patched copy) 30 of 30 and 19 of 20: the snapshot mutant is now caught
  (run R-031), and control mutant 109 (the deskew clear) survives as in
  every release. The ``ring`` run, with its counter read phase, passed at
  gate level on both tops' netlists (gatesim 24 of 24).

Project checks
--------------

Every step of ``make signoff-checks`` passed:

* scan shift through every chain of every level, the tops on the grid
  ECO's netlists;
* ``shift-links``: every scan flop has a rising edge and every chain link a
  hold check in shift, 18,777 of 18,777 in each flat top;
* the four-state reset check on the RTL and the synthesized netlists;
* the targets on every level, the tops on the grid ECO's DEFs;
* flat timing and ``top-ir`` in both revisions;
* the pin comparison between the two revisions' tops, each revision's own
  straps listed apart, the sublink's GDS in both tops, and the partitions'
  GDS against R-022's checksums;
* ``eco-layout`` and ``grid-layout`` in both revisions, and ``eco-frozen``;
* the equivalence proofs, none with an undecided point: the sublink 905 of
  905 points, the demux 3,352 of 3,352 in each revision, release 1.0's tops
  and the ECO's tops 3,130 of 3,130 each, and the ECO's tops against
  release 1.0's with ``u_error_counters.event_seen[1]`` cut, 6,834 of
  6,834. The grid ECO's netlists are the ECO's, file for file.

Paths
-----

The five worst setup paths at SS and hold paths at FF, in func and in
shift, of every level and revision, each with its three largest delay
stages, are in ``runs/r033_release_1_2_paths.rst``, written from this
run's reports by ``checks/path_excerpts.py``.

Pictures of the command's drop over the tops, from this run's voltage
reports, are in ``img/rxl_top_grid_a_ir_VDD.png`` and the like.

.. image:: img/rxl_top_grid_a_ir_VSS.png

What this run did not cover
---------------------------

The four-state reset check runs on the synthesized netlists of release
1.0, not on the ECO's routed netlist: neither ECO adds a register or a
reset. Both revisions' tops read the same worst drop because it sits in a
sublink; a grid change there was not needed and was not made.
