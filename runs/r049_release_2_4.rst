R-049 Release 2.4: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit 23bbe5f, with an empty build folder, on the 15-core machine. The
clone stood beside the locked limits, so the command's lock check ran at
every level. It synthesised every level, laid out all five layouts from the
RTL with no ECO stage, checked the demux's GDS against run R-036's
checksums (``make base-gds``), ran the sign-off command on every level, the
power check of every level at each load, revision A's power breakdowns and
levers, and then ``make signoff-checks``. It started at 01:44:09 UTC and
ended at 03:25:00 UTC (1 h 41 min), with exit 0 and no failed check. Its
figures are in ``runs/signoff.csv``. It is the release of run R-048's
search window.

An earlier run of the same command on the same commit, started at 00:30 UTC,
was stopped at 01:42 UTC. While its revision B top's sign-off ran, we drew the
pictures in its build with the router's thread count set to 2, and the
flow hashes the thread count into every stage, so both tops were laid out
again under it. Its sublink, demux and revision A top had given SIGNOFF
PASS by then, and so had revision B's demux. Nothing of that run is used here. The pictures were drawn
again, with the pinned count of 4, from the build of the commit's own
checkout, whose top GDS are this run's, byte for byte.

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks passed with no miss, and ``signoff/pending`` is
empty.

Layouts
-------

First 16 hex digits of each GDS's SHA-256::

    rxl_sublink/rev_a/6_final.gds      070d9c9700577eba   (release 2.3's)
    rxl_demux/rev_a/6_final.gds        7004cebe04f0b685   (run R-036's)
    rxl_demux/rev_b/6_final.gds        08819ebdd5951c2b   (run R-036's)
    rxl_top/rev_a/6_final.gds          46287abdc2154233
    rxl_top/rev_b/6_final.gds          a2d14c70947271e6

The sublink's GDS is the same in both tops and in its own GDS, placed four
times alike. The pictures ``img/rxl_top_routed.png``,
``img/rxl_top_b_routed.png``, ``img/rxl_top_placed.png`` and the tops'
spare pictures are of these layouts. ``runs/power`` holds this run's
breakdowns of revision A (``make power-excerpts``).

Figures
-------

Sign-off command, extracted parasitics, setup at SS and hold at FF:

==================  ==========  ==========  =========  =========
level, revision     setup       hold        IR drop    power (TT)
==================  ==========  ==========  =========  =========
rxl_sublink         +6.34 ps    +3.00 ps    0.47%      48.07 mW
rxl_demux, A        +5.29 ps    +2.43 ps    0.55%      168.39 mW
rxl_top, A          +128.5 ps   +8.59 ps    1.15%      364.08 mW
rxl_demux, B        +6.52 ps    +3.67 ps    0.50%      168.85 mW
rxl_top, B          +71.2 ps    +7.22 ps    1.15%      364.74 mW
==================  ==========  ==========  =========  =========

Against release 2.3 (run R-046) only the tops moved: setup +102.4 to
+128.5 ps (A) and +137.0 to +71.2 ps (B), hold +6.20 to +8.59 ps and +6.77
to +7.22 ps, top synthesis 3,548 to 3,788 cells. Routed cells: sublink
17,484, demux 38,289 (A) and 39,281 (B), top's own 8,000 (A) and 7,854
(B), so 116,225 (A) and 117,071 (B) with four sublinks. Mutants caught
(all, control): sublink 27 of 30 and 18 of 20 (survivors 6, 12, 15, 91,
107, as in release 2.3), demux 29 of 30 and 20 of 20 (survivor 8, a clock
gate's clock pin inverted in one entry of queue 3), top 30 of 30 and 20 of
20. Coverage 100% of lines and branches at every level. The bench gives
``rx_gbps`` 1,151.8 and ``replay_latency_cycles`` 11.

Own checks (``make signoff-checks``), as printed:

* flat timing, revision A: func setup +0.040 ns, hold +0.003 ns, shift setup
  +3.636 ns, hold +0.003 ns; revision B: +0.040, +0.001, +3.552, +0.001 ns.
  Revision B's worst hold is a ``phy_data`` input into sublink 3's aligner
  (+1.4 ps). The earliest demux band input is 3.4 ps (A) and 7.8 ps (B)
  over the 20 ps promise.
* shift links: 20,342 of 20,342 timed at each top, worst hold 3.0 ps (A)
  and 0.9 ps (B, ``u_error_counters.count[15]``); sublink 3,188 of 3,188
  (3.0 ps), demux 6,629 of 6,629 (5.51 and 5.69 ps).
* ``make top-ir``: 0.80% on VDD and VSS in both revisions.
* equivalence: sublink 956 of 956, demux 3,466 of 3,466 (both revisions),
  top 3,184 of 3,184 (both revisions), no point undecided; every fault of
  ``make equiv-faults`` caught.
* spare reach: sublink 16.0 and 18.8 um; demux 25.3 and 29.1 um (A), 25.3
  and 26.6 um (B); top 25.4 and 28.7 um (A), 25.0 and 27.9 um (B). Every
  spare is free (spare lists of 198 rows).
* scan shift, reset checks, pin comparison (the east pins moved 13.2 um west
  in the same order), the sublink's GDS in both tops and the targets of
  every level passed; SLVT shares at most 27.1% (top B).

Not run here: the hand-off views (``make handoff``), which release 2.4 does
not hold.
