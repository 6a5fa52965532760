R-046 Release 2.3: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit 7246d52, with an empty build folder, on the 15-core machine. It
synthesised every level, laid out all five layouts from the RTL with no ECO
stage, checked the demux's GDS against run R-036's checksums
(``make base-gds``), ran the sign-off command on every level, the power
check of every level at each load, revision A's power breakdowns and levers,
and then ``make signoff-checks``. It started at 03:09:35 UTC and ended at
04:57:46 UTC (1 h 48 min), with exit 0 and no failed check. Its figures are
in ``runs/signoff.csv``. It is the release of run R-045's sublink area and
lost-marker event.

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone stood in a folder from which the command finds no locked limits,
so it reported the lock check as not applicable. The same configurations,
byte for byte, were then run with ``--only lock`` from the project's own
checkout, and each passed (``PASS  lock  2 of 2 items passed``) for the
sublink, the demux and the top.

The project's own checks passed with no miss, and ``signoff/pending`` is
empty::

    ok    layout: utilisation 56.63% of the core at placement, target 56% (55% to 57%)

Layouts
-------

First 16 hex digits of each GDS's SHA-256::

    rxl_sublink/rev_a/6_final.gds      070d9c9700577eba
    rxl_demux/rev_a/6_final.gds        7004cebe04f0b685   (run R-036's)
    rxl_demux/rev_b/6_final.gds        08819ebdd5951c2b   (run R-036's)
    rxl_top/rev_a/6_final.gds          c5b2ee7b17ae14f5
    rxl_top/rev_b/6_final.gds          a3a4219e1d558549

The sublink's GDS is the same in both tops and in its own GDS, placed four
times alike. The pictures ``img/rxl_top_routed.png``,
``img/rxl_top_b_routed.png``, ``img/rxl_sublink_routed.png``,
``img/rxl_sublink_placed.png`` and the spare pictures were drawn from this
run's build, and ``runs/power`` holds its breakdowns of revision A
(``make power-excerpts``).

Figures
-------

Sign-off command, extracted parasitics, setup at SS and hold at FF:

==================  ==========  ==========  ===========  ========  =========
level, revision     setup       hold        utilisation  IR drop   power (TT)
==================  ==========  ==========  ===========  ========  =========
rxl_sublink         +6.34 ps    +3.00 ps    59.2%        0.47%     48.07 mW
rxl_demux, A        +5.29 ps    +2.43 ps    48.2%        0.55%     168.39 mW
rxl_top, A          +102.4 ps   +6.20 ps    78.7%        1.15%     364.02 mW
rxl_demux, B        +6.52 ps    +3.67 ps    52.1%        0.50%     168.85 mW
rxl_top, B          +137.0 ps   +6.77 ps    79.4%        1.15%     364.50 mW
==================  ==========  ==========  ===========  ========  =========

Utilisation here is the command's, of the routed core; the targets check
reads 56.63% at placement for the sublink. Routed cells: sublink 17,484,
demux 38,289 (A) and 39,281 (B), top's own 7,962 (A) and 7,619 (B), so
116,187 (A) and 116,836 (B) with four sublinks. Mutants caught (all,
control): sublink 27 of 30 and 18 of 20 (survivors 6, 12, 15, 91, 107),
demux 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20. Coverage 100% of
lines and branches at every level. The bench gives ``rx_gbps`` 1,151.8 and
``replay_latency_cycles`` 11.

Own checks (``make signoff-checks``), as printed:

* flat timing, revision A: func setup +0.040 ns, hold +0.003 ns, shift setup
  +3.890 ns, hold +0.003 ns; revision B: +0.040, +0.003, +3.579, +0.003 ns.
  The earliest demux band input is 5.7 ps (A) and 7.7 ps (B) over the
  20 ps promise.
* shift links: 20,316 of 20,316 timed at each top, worst hold 3.0 ps.
* ``make top-ir``: 0.80% on VDD and VSS in both revisions.
* equivalence: sublink 956 of 956, demux 3,466 of 3,466 (both revisions),
  top 3,184 of 3,184 (both revisions), no point undecided; every fault of
  ``make equiv-faults`` caught.
* spare reach: sublink 16.0 and 18.8 um; demux 25.3 and 29.1 um (A), 25.3
  and 26.6 um (B); top 26.8 and 30.1 um (A), 25.9 and 29.2 um (B). Every
  spare is free (spare lists of 198 rows).
* scan shift, reset checks, pin comparison (the east pins moved 13.2 um west
  in the same order) and the targets of every level passed; SLVT shares at
  most 24.1%.
