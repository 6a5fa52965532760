R-043 Release 2.2: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit 3cd133c, with an empty build folder, on the 15-core machine. It
synthesised every level, laid out all five layouts from the RTL with no ECO
stage, checked the demux's GDS against run R-036's checksums
(``make base-gds``), ran the sign-off command on every level (partitions
first, the tops through ``signoff/rxl_top.toml``), the power check of
every level at each load, revision A's power breakdowns and levers, and then
``make signoff-checks``. It started at 14:12:25 UTC and ended at
15:56:38 UTC (1 h 44 min), with exit 0 and no failed check. Its figures
are in ``runs/signoff.csv``. It is the release of the four receive mends
whose trials are run R-042.

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own
checks passed, with one miss that ``signoff/pending`` lists::

    MISS  layout: utilisation 60.99% of the core at placement, target 56% (55% to 57%)
          (listed in signoff/pending as rxl_sublink_utilisation_rev_a)

Layouts
-------

First 16 hex digits of each GDS's SHA-256::

    rxl_sublink/rev_a/6_final.gds      7e368901910a9d72
    rxl_demux/rev_a/6_final.gds        7004cebe04f0b685   (run R-036's)
    rxl_demux/rev_b/6_final.gds        08819ebdd5951c2b   (run R-036's)
    rxl_top/rev_a/6_final.gds          492333a4a38724b3
    rxl_top/rev_b/6_final.gds          f920ae3da81eb4d3

The sublink's GDS is the same in both tops and in its own GDS, placed four
times alike (``make sublink-gds``). The pictures ``img/rxl_top_routed.png``,
``img/rxl_top_b_routed.png``, ``img/rxl_sublink_routed.png`` and the
spare pictures of the sublink and the tops were drawn from this run's build
(``make routed-image spares-image``).

Figures
-------

Sign-off command, extracted parasitics, setup at SS and hold at FF:

==================  ==========  ==========  ===========  ========  =========
level, revision     setup       hold        utilisation  IR drop   power (TT)
==================  ==========  ==========  ===========  ========  =========
rxl_sublink         +5.01 ps    +1.62 ps    63.1%        0.47%     49.04 mW
rxl_demux, A        +5.29 ps    +2.43 ps    48.2%        0.55%     168.39 mW
rxl_top, A          +107.9 ps   +6.35 ps    78.9%        1.17%     368.54 mW
rxl_demux, B        +6.52 ps    +3.66 ps    52.1%        0.50%     168.85 mW
rxl_top, B          +119.5 ps   +6.69 ps    79.4%        1.17%     368.38 mW
==================  ==========  ==========  ===========  ========  =========

Utilisation here is the command's, of the routed core; the targets check
reads 60.99% at placement for the sublink. Mutants caught (all, control):
sublink 27 of 30 and 18 of 20 (survivors 6, 13, 16, 91, 107), demux 29 of
30 and 20 of 20, top 30 of 30 and 20 of 20. Coverage 100% of lines and
branches at every level.

Own checks (``make signoff-checks``), as printed:

* flat timing, revision A: func setup +0.039 ns, hold +0.002 ns, shift setup
  +3.731 ns, hold +0.002 ns; revision B: +0.039, +0.001, +3.517, +0.001 ns.
  The earliest demux band input is 0.5 ps (A) and 0.9 ps (B) over the
  20 ps promise.
* shift links: 20,360 of 20,360 timed at each top, worst hold 1.84 ps.
* ``make top-ir``: 0.80% on VDD and VSS in both revisions.
* equivalence: sublink 956 of 956, demux 3,466 of 3,466 (both revisions),
  top 3,184 of 3,184 (both revisions), no point undecided; every fault of
  ``make equiv-faults`` caught.
* spare reach: sublink 16.3 and 19.0 um; demux 25.3 and 29.1 um (A), 25.3
  and 26.6 um (B); top 26.0 and 29.3 um (A), 25.9 and 29.2 um (B). Every
  spare is free (spare lists of 198 rows).
* scan shift, reset checks, pin comparison and the targets of every level
  passed but for the miss above; SLVT shares at most 24.1%.

Not run here: ``make handoff`` and the power excerpts.
