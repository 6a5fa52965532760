R-041 Release 3.0, part 1: the power baseline at sustained, light and idle load
================================================================================

Release 3.0 recovers power on a new base of both revisions. This run makes
the measurement that its targets will be set from. Release 2.1 (run R-039 on
commit ``749dacd``) stays the signed-off release, and nothing here changes
the clocks, modes, corners, OCV, uncertainty, port budgets or any locked
limit.

Main now holds release 2.1's function in the RTL, three power runs in the
bench, a sign-off configuration for each load at every level, and a layout of
every level from the RTL with release 2.0's flow and settings. That layout is
the baseline. The sign-off command ran whole on every level of both
revisions, then its power check alone on every level and load, and then the
project's own checks. This is a measurement and not a release, so no
``make signoff`` was run from a clean checkout. The build folder started as a
copy of release 2.1's build, and every layout stage whose inputs changed was
made again (its checksums are of content, not dates).

Release 2.1's function in the sources
-------------------------------------

``eco/ring_address_rtl.patch`` and ``eco/ring_address_bench.patch`` were
applied to the sources with ``patch -p1 --fuzz=0`` and taken out of ``eco/``
(commit ``9d5b881``). To compare, a scratch clone of ``749dacd`` ran
``make eco-copy``, and ``diff -r`` of ``rtl``, ``tb``, ``model``, ``tests``
and ``checks`` against the folded tree found no difference. ``design.json``
equals ``749dacd``'s, since the patches leave it alone, and the copy's own
``design.json`` differs only in pointing into its folder.

The ring's runs and the ring of twelve (``rxl_ring_chain_tb``, a bench top of
its own) are ordinary runs of ``make sim`` and ``make sim-poppy``. The ring
ECO's stage, configurations, patched copy and net check left main, and
release 2.1 rebuilds from ``749dacd``.

The top is now synthesized with the decrement in its logic, so it uses no
spare cell. ``make spare-list`` on both baseline tops lists 90 cells in 9
groups, 0 used and 72 free (ties not counted), every group free.

The bench's power runs
----------------------

The bench prints the window of each power run in ns of simulation time, at
the first and last ``core_clk`` edge of the window. Every level's load
configuration frames its power check by these figures, so every level
measures the same window.

================  ================================  ==============  ============  =======  ==================
run               load                              window start    window end    cycles   other figure
================  ================================  ==============  ============  =======  ==================
``workload``      full rate (traffic phase alone)   541.236 ns      7,815.732 ns  8,192    rx_gbps 1,151.8
``light_load``    a quarter of the flit slots       768.564 ns      8,043.060 ns  8,192    light_gbps 288.0
``idle_link``     trained, no data flit             983.460 ns      4,620.708 ns  4,096
================  ================================  ==============  ============  =======  ==================

The workload's stimulus, length (9,983 cycles) and checks did not change,
and its window is the traffic phase that ``rx_gbps`` counts. The list of
twelve runs made room by merging ``ring_reset`` into ``ring`` and ``idle``
into ``credits``, each merged run's phases first. Both also stay runs of
their own in ``make sim``. Each new run was seen to fail on a fault that a
plusarg outside the list sets (``+light_fault=drop``: "1 replay requests in
the light load besides the one that ends training", ``+light_fault=reorder``:
"channel 0 header id 211 length 42, expected id 214 length 14",
``+idle_fault=data``: "a beat left on the switch bus in the idle window",
``+idle_fault=bad``: "replay request from 306 in the idle window").

The interface now says what an idle link shows ("Unity-RXL interface",
section "Alignment marker"): ``phy_valid`` low on all four sublinks and no
marker. The run holds ``phy_data`` at its last word. A short burst comes
before the window, because after a training the receiver asks for a replay
every 256 cycles until a data flit is accepted.

Configurations and the top at each load
---------------------------------------

Each level has a load configuration (``rxl_sublink_load.toml``,
``rxl_demux_load.toml``, ``rxl_top_load.toml``, with ``-D load=`` and
``-D rev=``). Each takes the level's whole configuration, its locked limits
included, and one of ``signoff/load.sustained.toml``, ``load.light.toml`` or
``load.idle.toml``, whose ``[power]`` table names the run and its window.
``make power-loads`` runs the power check alone in each of the fifteen. The
figures below come from those fifteen runs started one by one. Then
``make -j 3 power-loads``, as ``make signoff`` calls it, ran all fifteen
again, and ``make power-breakdowns power-levers power-excerpts`` after it.
Every figure and the nine excerpts came out the same.

A trial showed how the top counts a partition. With ``--only power`` the top
counted its partitions at 0 mW (3.36 mW in all), and with ``levels`` added,
the levels check failed because no whole run had judged the partitions' GDS
under those names. A whole run of each partition at each load would have
taken nine more sign-offs. The top's load configuration therefore includes
``build/power/rxl_top-REV-LOAD.partitions.toml``, which
``checks/partition_power.py`` writes as ``[power] macro_mw`` from the
partitions' runs of the same load. It takes a run only if its power check
passed on that load's bench run and every input that the run lists still
has its checksum. It was seen to fail on a run of another workload, on a
stale input and on a missing run. On the whole workload the include gave
367.45 mW at the top (3.36 + 4 x 48.989 + 168.13), the same as the top's
whole run.

Baseline: verdicts and timing
-----------------------------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

Each ran with ``-j 5 --record``, so ``runs/signoff.csv`` holds the
baseline's figures. The partitions' GDS equal run R-036's
(``make base-gds``), because the ring change lives in the top alone. The
tops are new layouts, with GDS checksums ``e431b154a30cd769`` (A) and
``c4e5b83ffcb9f612`` (B).

.. figure:: img/rxl_top_routed_r041.png

   The baseline's top, revision A, as routed (``make routed-image
   IMAGE_SUFFIX=_r041``).

=====================  ================  ================  ==============  ==============
level, revision        setup SS          hold FF           R-039 setup     R-039 hold
=====================  ================  ================  ==============  ==============
rxl_sublink            +3.55 ps          +1.14 ps          +3.55 ps        +1.14 ps
rxl_demux, A           +5.29 ps          +2.43 ps          +5.29 ps        +2.43 ps
rxl_demux, B           +6.52 ps          +3.67 ps          +6.52 ps        +3.67 ps
rxl_top, A             +86.0 ps          +7.76 ps          +113.6 ps       +8.97 ps
rxl_top, B             +103.5 ps         +7.33 ps          +126.1 ps       +8.21 ps
flat, A and B          +53 ps            +2 ps             +53.0 ps        +2.2 ps
=====================  ================  ================  ==============  ==============

The tops' worst setup path is the one of release 2.0 and 2.1, along the band
from ``u_link_train.slot_grant[0]`` to ``u_credit_return.tx_free_slot[8]``,
27.6 ps (A) and 22.6 ps (B) thinner in the new placement. The worst hold
ends are scan links in ``u_flit_check`` (A, +7.76 ps) and sublink slices
into ``u_flit_check.desc_credit`` (B, +7.33 ps), both at the flow's hold
target. The demux A band-input arrival reads 20.4 ps against the 20 ps
promise (R-039: 20.9 ps). Every figure is met.

On the RTL and both tops' netlists the bench passed every run, coverage is
100% of lines (855) and branches (251), and mutants are 30 of 30 and 19 of
20. The draw is R-039's, mutant for mutant, and control mutant 109 survives
as before. The command's static drop at the tops is 1.16% (VDD) and 1.17%
(VSS) in both revisions, in ``u_sublink1``, and 0.47% (sublink), 0.55%
(demux A) and 0.50% (demux B) in the partitions. DRC, LVS and the router
are clean at every level.

Revision B's minimum period
---------------------------

R-036 and R-039 read +0.004 ps on the top's minimum-period check at
``u_demux/core_clk`` at SS. The demux B view gave 888.79645 ps, the clock
period less 4 fs, because the view writer timed register paths that read an
output's own net at a load near the port driver's limit (about 180 fF). In
revision B the ``free_slot`` counter reads its outputs' nets (49 outputs feed
logic inside the block, against 11 in A), and such a path needed 899.7 ps.
The view writer then gave the period itself. Timed at the constraints' load
of a few fF, revision B's register paths need 793.9 ps, and the worst is
``g_queue[7].u_queue.count[2]`` to ``u_commit.settle_count[1]``.

So the figure was an artefact. ``flow/views.tcl`` now takes each clock pin's
least period as the larger of the register paths' need (output nets' inside
loads cut from the model) and the instances' own least periods, and fails if
the model states less than the paths need. Revision A's demux views and the
sublink's views came out byte for byte as before. In revision B's only the
least period changed, to 793.91 ps (SS) and 597.41 ps (TT). The top's layout
of B was made again from the new view and gave the same GDS. The baseline's
tops read +53.0 ps at SS on this check, bound by ``u_sublink0/core_clk``
(835.8 ps). Release 2.1's hand-off views (R-040) predate the fix, so their
tops state the clock period at SS.

Power at each load
------------------

Whole-run figures are the main configurations' own power check over the
whole workload run (8,865 ns), as in R-039. Load figures frame the windows
above. The register files' figures rest on their Liberty model and are
estimates, and so is every total that holds them.

==================  =================  ==============  =========  =========  =========
level, revision     whole run (R-039)  whole run       sustained  light      idle
==================  =================  ==============  =========  =========  =========
rxl_sublink         48.99 mW           48.99 mW        51.01 mW   46.80 mW   38.10 mW
rxl_demux, A        168.13 mW          168.13 mW       171.91 mW  160.46 mW  150.16 mW
rxl_demux, B        168.59 mW          168.59 mW       172.46 mW  160.67 mW  150.22 mW
rxl_top, A (block)  367.59 mW          367.45 mW       379.81 mW  350.10 mW  303.55 mW
rxl_top, B (block)  368.10 mW          367.89 mW       380.33 mW  350.31 mW  303.63 mW
==================  =================  ==============  =========  =========  =========

Each whole-run figure is within 0.1% of R-039's. The partitions are the same
layouts on the same stimulus, and the tops differ by their own cells
(3.36 mW in A against 3.50 mW with the ring ECO).

Breakdown of revision A
-----------------------

``make power-breakdown`` split each of revision A's nine load runs into
parts, and its excerpts are in ``runs/power/``. Per-instance figures and the
clock, sequential and combinational groups come from the command's
``instances.tsv``. The clock-pin shares come from the flow's own timer on
the same layout, parasitics and activity, with every pin of the registers
and register files held still but their clock pins. The parts of every run
add up to the command's ``power_mw`` within 0.0001% (0.5% allowed). The
block's parts, with each partition counted four times or once
(``make power-levers``, ``build/power/block_parts.csv``):

============================================  ===============  ==============  ==============
part                                          sustained        light           idle
============================================  ===============  ==============  ==============
register files' clock pins (estimate)         181.76 (47.9%)   181.76 (51.9%)  181.76 (59.9%)
specification's fixed share, 30 x 3 or 4 mW   104.00 (27.4%)   104.00 (29.7%)  104.00 (34.3%)
register files, the rest (estimate)           7.28 (1.9%)      4.85 (1.4%)     3.87 (1.3%)
clock network (buffers, inverters, gates)     13.15 (3.5%)     12.68 (3.6%)    5.66 (1.9%)
registers' clock pins                         23.31 (6.1%)     23.47 (6.7%)    7.91 (2.6%)
registers, the rest                           18.35 (4.8%)     8.65 (2.5%)     0.10 (0.0%)
combinational logic                           31.98 (8.4%)     14.70 (4.2%)    0.25 (0.1%)
block (the top's power_mw)                    379.81           350.10          303.55
============================================  ===============  ==============  ==============

Figures are in mW. The register files' Liberty puts all their internal power
on their two clock pins (6.06 mW a file at 1.126 GHz, enabled or not), and
their leakage is the rest at idle. The fixed share and the
files' clock pins, 285.8 mW, do not move with load: they are 75% of the
sustained figure and 94% of the idle one. The standard cells draw 86.8 mW
in the sustained window (62% internal, 38% switching, 0.3% leakage), 59.5 mW
at the light load and 13.9 mW at idle. Leakage at TT is about 4.2 mW on the
whole block, and 3.87 mW of it is the register files' model (0.129 mW a
file). The cells' LVT and SLVT leakage is 0.26 mW (sustained) to 0.39 mW
(idle).

The sublinks already gate most of their registers on ``phy_valid``, so a
sublink's standard cells fall from 14.1 mW (sustained) to 1.35 mW at idle. Each
sublink's register files stay busy at the light load, because the PHY
delivers a word in every cycle of a trained link and the light load fills
the other slots with null flits. The demux's register files are read and
written by bank, so at the light load a quarter of its bank cycles carry
data.

The largest instances at every level and load are the register files
(6.2 to 6.6 mW each, estimates), then the clock tree's leaf buffers
(about 0.04 mW each). The largest nets are clock leaf nets and the register
files' clock nets (about 50 to 60 fF each, 0.03 mW). The excerpts list
twenty of each for every run.

Levers
------

Each lever is an estimate from the measured activity (``make power-levers``,
``build/power/levers.csv``), block level, in mW. None comes from a changed
layout.

======================================  =========  =======  =======  ===================================================
lever                                   sustained  light    idle     cost, and how the figure was found
======================================  =========  =======  =======  ===================================================
clock gates on each register file's     -0.11      31.6     181.7    60 new gates (two a file). Saving is each clock
``rclk`` and ``wclk`` for the cycles                                 pin's power times the share of cycles with its
without a read or a write                                            enable low, less an average gate's power. The
                                                                     enables are registered just ahead of the files,
                                                                     with at least 496 ps of setup slack at SS at the
                                                                     files' pins in every level, so a gate there costs
                                                                     the group release's path nothing. Hold at the
                                                                     files' pins moves with the gate's delay.
clock gates on registers clocked in     at most    at most  at most  Upper bound: the clock-pin power of those
every cycle whose output changes in     4.3        17.3     7.9      registers times the cycles without a change. A gate
under a quarter of them                                              saves only where the RTL has an enable that is low
                                                                     then. Each enable includes its level's reset
                                                                     (finding P4). Gate count and area follow the
                                                                     enables found.
clock trees with fewer buffers          at most    at most  at most  The tree buffers' internal power, which a tree
                                        4.3        4.2      1.8      without any would save. Skew and hold buffers may
                                                                     grow.
fewer hold buffers (10,015 today)       at most    at most  at most  The hold buffers' whole power. The register files'
                                        5.8        2.9      0.2      pins and the PHY and band ports need most of them,
                                                                     and the sublink's hold margin is +1.14 ps.
sizing and threshold-voltage recovery   at most    at most  at most  The LVT and SLVT cells' leakage at TT. The
                                        0.26       0.32     0.39     command measures at TT, where leakage is small, and
                                                                     sizing's internal power needs a trial.
======================================  =========  =======  =======  ===================================================

The fixed share (104 mW) is the specification's and no lever moves it. At
the sustained load every register file is enabled in nearly every cycle, so
the standard cells (86.8 mW) are all that can give power back there. At idle
the register files' clock gates alone would take the block from 303.6 to
about 122 mW.

Own checks
----------

``make signoff-checks`` ran on the baseline, and every step passed (exit 0):

- Scan shift through every chain of every level, and the chain links' hold
  in shift: every link timed, the worst +5.11 ps (sublink and both tops),
  +5.51 ps (demux A) and +5.69 ps (demux B), as in R-039.
- The four-state reset check on the RTL and on the synthesized netlists.
- Targets: utilisation at placement 56.17% (sublink), 45.17% (demux A),
  48.55% (demux B); SLVT share 15.2%, 21.8% and 24.1%, and at the tops
  12.4% (A) and 18.8% (B, 12.8% in R-039); channels at most 12.000 um.
- Spare reach at the tops: 27.5 / 29.2 um (A) and 25.8 / 28.8 um (B) to a
  free group and a free flop, against 30 and 40 um. The spare checks' tests
  caught their 16 faults.
- Flat timing: +53 ps setup and +2 ps hold in both revisions. The demux A
  band inputs arrive 20.4 ps after the mean clock arrival (20 ps promised).
- ``make top-ir``: 0.80% on VDD and VSS in both revisions.
- The pin comparison of B against A, and the sublink's GDS in both tops.
- Proofs of every final netlist against its RTL: 953 of 953 points
  (sublink), 3,466 of 3,466 (demux A and B), 3,184 of 3,184 (tops).
  ``make equiv-faults`` caught all four faults in each revision. Its spare
  fault did not run, as no spare is in use.
- Spare lists of both tops: 0 used, 72 free, every group free.

Not run, and weaknesses
-----------------------

- No clean-checkout ``make signoff`` was run, and there is no release.
- The load configurations ran the power check alone (SIGNOFF PARTIAL by
  design). Their other checks are the whole configurations', which passed.
- The levers are estimates from activity. No lever was tried at placement.
  The register-clock-gate and tree figures are upper bounds.
- The breakdown's "rest" rows (registers and register files) are the
  command's figure less the flow's clock-pin figure, from two timers, which
  agree within 0.004% on every instance.
- The top's power leaves out the switching of the nets that the partitions
  drive at the top, about 0.6 mW in A, since the command counts a partition
  at its own figure.
