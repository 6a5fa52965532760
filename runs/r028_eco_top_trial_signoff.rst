R-028 Whole sign-off of the ECO's top, revision A, before the release
=====================================================================

Before release 1.1's run, the sign-off command was run once in full on the
functional ECO's top of revision A, in the build folder of release 1.0
(R-022's layouts, rebuilt by make with the ECO added):

::

    make function-eco REV=a
    signoff run signoff/rxl_top_eco.toml -j 8 --out <scratch>

It ran from 23:31:37 to 23:50:12 UTC (18 min 35 s) and ended in SIGNOFF
FAIL on two groups, both expected at that point:

::

    FAIL  ir           0 of 2 items passed, 560 s
            fail drop/VDD: 3.9731 % (at most 2), 27.8 mV at u_demux (159, 133.674)
            fail drop/VSS: 3.5749 % (at most 2), 25 mV at u_demux (159, 133.29)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxl_top-eco-a: run once with --record, and commit it

The drop is release 1.0's figure to the tenth of a millivolt (R-022:
3.97% and 3.57%), so the ``tool:`` row of the top's IR drop was tried
again with signoff 1.6d and stands. Its rows for the ECO's configurations
(``rxl_top-eco-a:ir:*``, ``rxl_top-eco-b:ir:*``) went into
``signoff/pending`` after this run. The record needs ``--record``, which
the release run gives.

Every other group passed, among them:

==========  =========================================================
group       what it showed on the ECO
==========  =========================================================
frozen      ports, pins, pin order, outline, placement and clock tree
            as in release 1.0's routed top (6 of 6)
goals       cells_added 1, cells_removed 0, cells_resized 0,
            cells_moved 0, nets_rerouted 3 (7 of 7 with the limits)
equiv       the routed netlist against the patched RTL's synthesis
rtl         the routed netlist against the patched RTL
gatesim     every run on both netlists, the ``replay`` run with the
            ``seq_errors`` case among them (24 of 24)
bench       16 of 16 on the patched copy
mutants     29 of 30 and 19 of 20, the survivors those of release 1.0
slack       setup +133.6 ps, hold +5.7 ps, as before the ECO
drc, lvs    clean
==========  =========================================================

Nothing was changed because of this run.
