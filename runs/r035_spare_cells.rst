R-035 Spare cells at every level, and the new base laid out again
=================================================================

Release 1.2's layouts hold no spare cells, so no late fix could be made in
metal alone. This run record covers the design of the spare groups, the
trial layouts of all five layouts from the RTL with them, the top's straps
moved from the ECO stage into the floorplan's grid, and the checks that
were run on the trials before the release run (R-036). The design itself is
in "Unity-RXL specification", section "Spare cells".

The trials were built with ``make gds views`` for each level in one build
folder, from commit ``3776954`` for the partitions and ``72d2d0d`` for the
tops (the same flow, with the grid's last change merged), and signed off by
the sign-off command one level at a time.

Where the spares live
---------------------

The groups are kit cells in the RTL (``rtl/rxl_spare_group.sv``), so that
both revisions share them and the equivalence and RTL checks see each spare
flop as a register on both sides. Synthesis keeps them as written: the
sublink's netlist holds 160 spare cells and 16 spare flops among its 2,835
registers, the demux's 380 and 38 among 6,629, the top's 90 and 18 among
944. Revision B reads them with revision A's stitched netlists.

The first placement rule put each group in the row nearest its grid point,
searched a quarter pitch to each side. In the demux that left the channels
between the register file pairs of the south half without groups, and the
reach check read 52.4 um to a group and 54.9 um to a spare flop in revision
A (797 and 896 of its 6,591 registers over 30 um). Each group now takes the
free spot nearest its cell's centre anywhere in its grid cell, and the grid
is the coarsest with enough such cells. At the top the same rule put four
groups in the 6 um strip south of the sublinks, where no register of the
top stands, so the top's grid covers the channel band alone
(``spare_region``).

=====================  =========  ===========  ===========  ===========  ===========
figure                 sublink    demux A      demux B      top A        top B
=====================  =========  ===========  ===========  ===========  ===========
grid, pitch (um)       4 x 4,     14 x 3,      14 x 3,      9 x 1,       9 x 1,
                       17.4/20.3  21.8/21.4    20.3/21.4    36.7         35.2
spare cells, groups    160, 16    380, 38      380, 38      90, 9        90, 9
share of cells         0.97%      0.99%        0.97%        1.11%        1.09%
spare area (um2)       19.1       44.9         44.9         12.6         12.6
utilisation, placed    56.17%     45.17%       48.55%       n/a          n/a
group reach (um)       15.9       25.3         25.3         27.2         27.0
flop reach (um)        18.2       29.1         26.6         30.5         30.3
=====================  =========  ===========  ===========  ===========  ===========

The shares count routed cells without taps and fill (16,566, 38,289, 39,281,
8,107 and 8,269). Release 1.2 placed the sublink at 55.88% and the demux at
44.87% (A) and 48.17% (B). The reach is ``make spare-reach`` on each routed
layout, against budgets of 30 um to a group and 40 um to a flop. The farthest
registers lie in the sublink's north row, in the demux's south row under
the register files and at the top's east end above the band.

Spare flops in scan and on the tree
-----------------------------------

The scan swap turned every spare flop into ``SDFHx1_ASAP7_75t_R`` and the
stitch put it on its domain's chains: four on each of the sublink's chains,
all eight of the demux's, and nine each on the top's core_clk and ring_clk
chains (``make spare-list``). The targets check found every scan flop on a
chain and no plain flop outside the reset synchronizers, at every level.
``make shift-links`` timed every link in shift at FF, the spare flops' too:

======================  ========================  ==============  ================
level (revision A)      flops, links timed        worst link      release 1.2
======================  ========================  ==============  ================
sublink                 2,835 of 2,835            +5.11 ps        +4.48 ps
demux                   6,629 of 6,629            +5.51 ps        +1.84 ps
top, flat               18,897 of 18,897          +5.11 ps        +1.84 ps
======================  ========================  ==============  ================

Equivalence and the checks of the sign-off command
--------------------------------------------------

The equivalence jobs ran as replacements with free registers, so no spare
flop was a compare point: nothing reads its QN. A copy of the sublink's
netlist with one spare flop's D tied high, and one with its clock tied low,
both passed. Each spare flop's QN now leaves both designs at a port of its
own, and both copies fail there (``spare_qn_0_0``). ``make equiv-final``
gave EQUIVALENT on the sublink's final netlist with 953 of 953 points, 16
spare flops compared, and a copy with one spare flop's clock tied low fails.

The sign-off command's structure check finds nothing to list among the
spares: an [[allow]] entry for them (constant output, ``g_spare*``) failed
the check as "names that match no finding". Their tied inputs and open
outputs are therefore listed as a note in each level's configuration.

Mutants, coverage and the bench, on the RTL with both changes
(``signoff run signoff/rxl_top.toml --only lock,design,bench,mutants,coverage``):
30 of 30 and 19 of 20 caught, the same draw as release 1.2 mutant for mutant,
with control mutant 109 the only survivor. Lines 854 of 854 and branches 249
of 249. The sublink's and the demux's own runs caught 28 of 30 and 18 of 20,
and 29 of 30 and 20 of 20, as in release 1.2. ``make sim`` and
``make sim-poppy`` pass all 13 runs, ``seq_errors`` among them. The four-state
reset check passes on the RTL and on the synthesized netlists.

Trial sign-off
--------------

===============  ==============  ==============  =====================================
level            setup (SS)      hold (FF)       release 1.2 (R-033)
===============  ==============  ==============  =====================================
sublink          +3.55 ps        +1.14 ps        +4.7 ps, +1.1 ps
demux A          +5.29 ps        +2.43 ps        +5.5 ps, +0.8 ps
demux B          +6.52 ps        +3.67 ps        +16.5 ps, +3.0 ps
===============  ==============  ==============  =====================================

The sublink and demux A were SIGNOFF PASS. Demux B failed only the record
check, since its cell area and wire length moved by 3% from release 1.2's
recorded figures, which the release run records again.

The two thinner setup margins are port paths. In the sublink it is
``lane_map[1]`` to ``lane_map_held[1]`` through two hold buffers that the
port's hold at FF needs, the same path class as release 1.2's worst
(``lane_map[7]``). In demux B it is ``flit_hmask[2]`` to ``hmask[2]``, whose
register is clocked 53 ps before the mean arrival that the port budget
counts from. Release 1.2's worst path in B was of the same kind
(``flit_hmask[1]``) with the register nearer the mean. Both follow from where
the clock tree builder puts a port register against the mean arrival, and
neither path passes a spare group.

Flat timing over revision A's three levels read +53.0 ps setup at SS and
+2.2 ps hold at FF (release 1.2: +58.9 and +1.9 ps). The demux's band inputs
arrive 20.8 ps after the demux's mean clock arrival at the earliest, against
the 20 ps that its constraints promise (release 1.2: 26.0 ps).

Grid in the floorplan
---------------------

The straps over the demux's supply nodes and the dense V6 arrays are now
built by the top's floorplan grid (``flow/pdn.tcl``), found by query in
each revision, in place of release 1.2's ECO stage. On revision A the seven
straps and 91 arrays stand where the ECO put them. The command's static drop
on trial tops read 8.17 mV (1.17%) in both revisions, as in release 1.2, and
the pin comparison of B against A passed once pdngen's short pin boxes at
the north edge of the middle straps, which moved with the demux, were
removed.

Not run here
------------

The tops' full sign-off runs and the remaining own checks are in the
release run (R-036). ``make equiv-faults`` names release 1.0's nets and was
not run on these layouts.
