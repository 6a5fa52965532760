R-029 Release 1.1: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit b953c89, with an empty build folder, on the 15-core machine. It
synthesised every level and rebuilt release 1.0's layouts of both
revisions, made the ECO's patched copy and its synthesis, ran the
functional ECO on both routed tops, ran the sign-off command on every
level (partitions first, the tops through ``signoff/rxl_top_eco.toml``),
and then ``make signoff-checks``. It started at 23:50:28 UTC and ended at
01:33:59 UTC (1 h 44 min), with exit 0 and no failed check. Its figures
are in ``runs/signoff.csv``.

Layouts
-------

Release 1.0's five layouts came out the same, byte for byte, as in run
R-022 (first 16 hex digits of each GDS's SHA-256; ``make partition-gds``
compares the partitions' full checksums with R-022's)::

    rxl_sublink/rev_a/6_final.gds      19130c8f4e351618   (as in runs R-016 to R-022)
    rxl_demux/rev_a/6_final.gds        8fb8fbaab8337ff7
    rxl_demux/rev_b/6_final.gds        0b142be2afdac260
    rxl_top/rev_a/6_final.gds          5c1b1ec7f52ba6bc   (release 1.0's top)
    rxl_top/rev_b/6_final.gds          3acbd8c0b858cc9a   (release 1.0's top)
    rxl_top/rev_a/eco/6_final.gds      02eb71a547ec5212   (release 1.1's top)
    rxl_top/rev_b/eco/6_final.gds      13880cad33eefde8   (release 1.1's top)

The ECO's top of revision A is also the same as the one built in the
release 1.0 build folder before the run (run R-028).

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxl_top-eco-a (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxl_top-eco-b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Each top is open on its static IR drop alone, a ``tool:`` row in
``signoff/pending`` (3.97% on VDD and 3.57% on VSS in revision A, 4.25% and
2.63% in revision B, the same as R-022). ``make top-ir`` stands in for it
and read 1.03% and 1.03% (A) and 1.04% and 1.02% (B) against 2%.

Figures
-------

Timing is the sign-off command's, with extracted parasitics, setup at SS
and hold at FF. The link hold is the worst hold at FF into a scan flop's SI
in shift (``make shift-links``, OpenSTA with the kit's Liberty; the same
as the sign-off command's shift run gives for those pins).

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
   * - ``rxl_top`` after the ECO, A
     - +133.6 ps
     - +5.7 ps
     - +4,769.9 ps
     - +5.7 ps
     - +6.76 ps
     - 3.97% (open, ``tool:``)
   * - ``rxl_demux``, B
     - +16.5 ps
     - +3.0 ps
     - +16.5 ps
     - +3.0 ps
     - +4.44 ps
     - 0.53%
   * - ``rxl_top`` after the ECO, B
     - +100.8 ps
     - +6.4 ps
     - +5,109.2 ps
     - +6.4 ps
     - +6.39 ps
     - 4.25% (open, ``tool:``)

The top's shift setup is some 220 ps (A) and 70 ps (B) less than in R-022
(+4,990 and +5,182 ps), because the mean clock arrival that the shift
budgets count from now takes in the registers behind the clock gates (run
R-027). It has nearly 5 ns to spare.

Other figures of the same run:

* **Flat timing** across the levels: setup +59 ps and hold +2 ps in func
  in both revisions, shift setup +3,790 ps (A) and +3,644 ps (B), shift
  hold +2 ps. The demux's band inputs arrive 6 ps (A) and 2 ps (B) later
  than its 20 ps promise asks.
* **Utilisation and cells.** Placed: 55.88% (sublink), 44.87% (demux A),
  48.17% (demux B). Routed cells 16,250, 38,289 and 37,373, and 9,076 (A)
  and 7,839 (B) at the top, one more than release 1.0 each.
* **SLVT share** 14.4%, 23.1% and 10.6% (A); 21.4% and 21.5% (demux and
  top of B); at most 32%.
* **DRC and router faults**: 0 at every level.
* **Benches**: ``rx_gbps`` 1,151.8 and ``replay_latency_cycles`` 11.
  Coverage 100% of lines and branches at every level. Mutants of the top
  (patched copy) 29 of 30 and 19 of 20, the survivors those of release 1.0.
* **The ECO** (``[frozen]`` figures of each top): ``cells_added`` 1,
  ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
  ``nets_rerouted`` 3, within every goal. ``make eco-layout``: one cell,
  three nets with other pins or wires, outline, pins and supply wiring
  unchanged.

Project checks
--------------

Every step of ``make signoff-checks`` passed:

* scan shift through every chain of every level, the tops on the ECO's
  netlists;
* ``shift-links``: every scan flop has a rising edge and every chain link a
  hold check in shift, 18,777 of 18,777 in each flat top;
* the four-state reset check on the RTL and the synthesized netlists;
* the targets on every level, the tops on the ECO's DEFs;
* flat timing and ``top-ir`` in both revisions;
* the pin comparison between the ECO's tops of the two revisions, the
  sublink's GDS in both tops, and the partitions' GDS against R-022's
  checksums;
* ``eco-layout`` in both revisions and ``eco-frozen`` (the directed run
  fails on release 1.0's RTL, on ``SEQ_ERRORS`` alone);
* the equivalence proofs, none with an undecided point:

  ======================================  ===============================================
  proof                                   result
  ======================================  ===============================================
  sublink's routed netlist against RTL    EQUIVALENT, 905 of 905 points
  demux's, A and B                        EQUIVALENT, 3,352 of 3,352 points each
  release 1.0's tops, A and B             EQUIVALENT, 3,130 of 3,130 points each
  ECO tops against the patched RTL        EQUIVALENT, 3,130 of 3,130 points each
  ECO tops against release 1.0's tops     differ at ``u_error_counters.event_seen[1]``
                                          alone; the other 6,834 points proved
  ======================================  ===============================================

Paths
-----

The five worst setup paths at SS and hold paths at FF in func, and the
five worst hold paths at FF in shift, of every level and revision, each
with its three largest delay stages, are in
``runs/r029_release_1_1_paths.rst``, written from this run's reports by
``checks/path_excerpts.py``. In shift, the worst hold paths are the func
mode's in the partitions and nearly so at the tops, and the chain links
have 1.8 ps or more.

What this run did not cover
---------------------------

The sign-off command's mutant check can't see the bench's crossing
stability checks (run R-024), so the snapshot mutant still survives there.
The four-state reset check runs on the synthesized netlists of release
1.0, not on the ECO's routed netlist: the ECO adds no register and no
reset.
