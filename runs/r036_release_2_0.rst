R-036 Release 2.0: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit 9be2e56, with an empty build folder and an empty environment but for
the tool paths, on the 15-core machine. It synthesised every level, laid out
all five layouts from the RTL (the sublink, the demux and the top in
revisions A and B) with their spare groups and the top's grid, ran the
sign-off command on every level (partitions first, the tops through
``signoff/rxl_top.toml``), and then ``make signoff-checks``. No ECO stage
ran. It started at 08:24:45 UTC and ended at 10:06:35 UTC (1 h 42 min), with exit 0 and no failed check.
Its figures are in ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

Every level of both revisions is signed off, and ``signoff/pending`` is
empty. Revision B's frozen check (its logic against revision A's stitched
netlists, spares included) passed at the demux and the top. The tops' IR
lines, the same in both revisions::

    VDD  worst 8.15 mV, 1.16%, at u_sublink1 (116.984, 47.424)
    VSS  worst 8.19 mV, 1.17%, at u_sublink1 (116.984, 47.04)

Layouts
-------

The five layouts came out the same, byte for byte, as the trials of run
R-035 (first 16 hex digits of each GDS's SHA-256)::

    rxl_sublink/rev_a/6_final.gds      099cc8493dc3510d
    rxl_demux/rev_a/6_final.gds        7004cebe04f0b685
    rxl_demux/rev_b/6_final.gds        08819ebdd5951c2b
    rxl_top/rev_a/6_final.gds          ec05009364461a1c
    rxl_top/rev_b/6_final.gds          e963901eeae4b3a6

The routed layouts, with the spare groups marked, are in
``img/LEVEL_routed.png`` (``_b`` for revision B), and every cell of each
level with its groups in ``img/LEVEL_spares.png``.

.. image:: img/rxl_sublink_spares.png

Figures
-------

Timing is the sign-off command's, with extracted parasitics, setup at SS
and hold at FF, beside release 1.2's (R-033). The link hold is the worst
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
     - release 1.2, setup / hold / link
   * - ``rxl_sublink``
     - +3.55 ps
     - +1.14 ps
     - +3.55 ps
     - +5.11 ps
     - 0.47%
     - +4.7 / +1.1 / +4.48 ps
   * - ``rxl_demux``, A
     - +5.29 ps
     - +2.43 ps
     - +5.29 ps
     - +5.51 ps
     - 0.55%
     - +5.5 / +0.8 / +1.84 ps
   * - ``rxl_top``, A
     - +113.6 ps
     - +8.97 ps
     - +4,741.3 ps
     - +5.11 ps (flat, in a sublink)
     - 1.17%
     - +133.6 / +5.7 / +1.84 ps
   * - ``rxl_demux``, B
     - +6.52 ps
     - +3.67 ps
     - +6.52 ps
     - +5.69 ps
     - 0.50%
     - +16.5 / +3.0 / +4.44 ps
   * - ``rxl_top``, B
     - +126.1 ps
     - +8.18 ps
     - +4,892.9 ps
     - +5.11 ps (flat, in a sublink)
     - 1.17%
     - +100.8 / +6.4 / +4.42 ps

Hold in shift equals hold in func at every level. Four margins are thinner
than release 1.2's, and all are met:

* **Sublink setup (+3.55 ps, was +4.7).** The worst path is the port path
  ``lane_map[1]`` to ``lane_map_held[1]``, through the two hold buffers
  that the port's hold at FF needs. Release 1.2's worst was the same path
  on another bit. It is set by the port budget and the hold buffers, and
  no spare group lies on it.
* **Demux setup, A (+5.29 ps, was +5.5) and B (+6.52 ps, was +16.5).** Both
  worst paths are band inputs (``flit_hmask`` to ``hmask``). In revision B
  the register is clocked 53 ps before the mean clock arrival that the port
  budget counts from, so the tree builder's place for that register sets
  the margin. It is not a spare group's doing, and B stays above A.
* **Top setup, A (+113.6 ps, was +133.6).** The worst path runs along the
  band from ``u_link_train.slot_grant[0]`` at its west end to
  ``u_credit_return.tx_free_slot[8]`` at its east end.

The margins that were thinnest in release 1.2 all grew: demux A hold from
+0.8 to +2.43 ps, the demux's shortest chain link from +1.84 to +5.51 ps,
and the sublink's hold stayed at +1.1 ps.

Other figures of the same run:

* **Flat timing** across the levels: setup +53.0 ps and hold +2.2 ps in
  func in both revisions (release 1.2: +59 and +2), shift setup +3,857 ps
  (A) and +3,374 ps (B), shift hold +2.2 ps. The demux's band inputs arrive
  at the earliest 20.8 ps (A) and 23.8 ps (B) after the demux's mean clock
  arrival, against the 20 ps that its constraints promise (release 1.2: 26
  and 22 ps).
* **Utilisation at placement**: 56.17% (sublink), 45.17% (demux A) and
  48.55% (demux B), against 56%, 45% and 48% within a point. Routed:
  58.7%, 48.2% and 52.1%; the tops 78.7% (A) and 79.5% (B).
* **Cells**: 16,566 (sublink), 38,289 and 39,281 (demux A and B), 8,107 and
  8,269 (top's own), 112,660 in revision A and 113,814 in revision B with
  four sublinks. SLVT shares 15.2%, 21.8% and 12.7% in A, 24.1% and 12.8%
  in B, against 32%.
* **Die area**: 5,764.5, 19,994.0 and 56,657.7 um2 in A; 18,621.9 and
  54,391.4 um2 in B. Channels between partitions 12.000 um.
* **IR**: the command's drop at the demux is 3.56 mV (VDD) and 5.80 mV
  (VSS) in revision A, 3.90 and 4.84 mV in revision B. ``make top-ir``
  reproduced those from the command's injections within 4% and read 0.80%
  on both nets in both revisions with the demux's own current.
* **Signal wire on M7**: 1,344.9 um (A) and 1,505.3 um (B).
* **DRC, LVS and router**: clean at every level.
* **Benches**: ``rx_gbps`` 1,151.8 and ``replay_latency_cycles`` 11.
  Coverage 100% of lines and branches at every level. Mutants of the top
  30 of 30 and 19 of 20, with control mutant 109 (the deskew clear)
  surviving as in every release; the sublink's own 28 of 30 and 18 of 20,
  the demux's 29 of 30 and 20 of 20. Gate-level runs 24 of 24 on both tops'
  netlists, the ``replay`` run with its ``SEQ_ERRORS`` phase among them.

Spare cells
-----------

``make spare-reach`` on every routed layout (budgets of 30 um to a group and
40 um to a spare flop, "Unity-RXL specification", section "Spare cells")::

    level        groups  cells  flops                     share of cells  area (um2)  group reach  flop reach
    sublink      16      160    16 core_clk               0.97%           19.1        15.9 um      18.2 um
    demux, A     38      380    38 core_clk               0.99%           44.9        25.3 um      29.1 um
    demux, B     38      380    38 core_clk               0.97%           44.9        25.3 um      26.6 um
    top, A       9       90     9 core_clk, 9 ring_clk    1.11%           12.6        27.2 um      30.5 um
    top, B       9       90     9 core_clk, 9 ring_clk    1.09%           12.6        27.0 um      30.3 um

The share counts routed cells without taps and fill. The spare area is
0.81% (sublink), 0.83% and 0.82% (demux A and B) and 1.24% and 1.23% (top)
of each level's standard cell area. The farthest registers are
``u_fifo.flags[3]`` in the sublink's north row, ``flit_first[755]`` (A) and
``flit_first[258]`` (B) in the demux's south row under the register files,
and ``u_credit_return.tx_free_desc[39]`` above the band at the top's east
end. ``make spare-tests`` caught all 16 faults of its bad copies.

Every spare flop is on its domain's chains, and scan shift passed through
every chain of every level, revision B through revision A's chains. The
spare flops are 16 of the sublink's 2,835 core_clk sinks, 38 of the
demux's 6,629 and 18 of the top's 944 registers, and ``make shift-links``
timed all 18,897 flops of each flat top.

Project checks
--------------

Every step of ``make signoff-checks`` passed:

* scan shift through every chain of every level, revision B through
  revision A's chains;
* ``shift-links``: every scan flop has a rising edge and every chain link a
  hold check in shift, 2,835 of 2,835 in the sublink, 6,629 of 6,629 in each
  demux and 18,897 of 18,897 in each flat top;
* the four-state reset check on the RTL and the synthesized netlists,
  which hold the spare flops;
* the targets on every level, spares included at placement;
* the spare reach of every level and revision, and the spare checks' own
  tests;
* flat timing and ``top-ir`` in both revisions;
* the pin comparison between the two revisions' tops, each revision's
  straps over its demux listed apart, and the sublink's GDS in both tops;
* the equivalence proofs of the final netlists against the RTL, none with
  an undecided point, with every spare flop compared at a port of its own:
  the sublink 953 of 953 points (16 spare flops), the demux 3,466 of 3,466
  in each revision (38), the top 3,184 of 3,184 in each revision (18).

Paths
-----

The five worst setup and hold paths of every mode and corner of every level
and revision, each with its three largest delay stages, are in
``runs/r036_release_2_0_paths.rst``, written from this run's reports by
``checks/path_excerpts.py``. Pictures of the command's drop over the tops
are in ``img/rxl_top_a_ir_VDD.png`` and the like, and the M7 grid with the
straps over the demux in ``img/rxl_top_grid.png`` and
``img/rxl_top_b_grid.png``.

.. image:: img/rxl_top_a_ir_VSS.png

What this run did not cover
---------------------------

``make equiv-faults`` names release 1.0's nets and was not run on these
layouts. The control mutant 109 still survives. The counter read rule is
checked at the pins through a ring reset only. The synchronizers'
extra-edge margins are derived, not simulated.
