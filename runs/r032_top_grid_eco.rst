R-032 Power grid ECO of the tops: straps on the demux's supply nodes
=====================================================================

Release 1.1's tops were SIGNOFF OPEN on the sign-off command's static drop
alone (R-029): 3.97% on VDD and 3.57% on VSS in revision A, 4.25% and 2.63%
in revision B, against 2%. This run record covers the cause, the budget,
the grid change and the two trial sign-offs that showed it closed.

Cause
-----

The command puts the demux's power (168.6 mW, 241 mA) on three nodes of
each of its twelve M6 straps of each net: both ends and the middle. We read
each node's current from the command's ``ir/NET.current.csv`` as the sum of
the segments that meet at it, since every segment there carries current
into the node. In R-029 a node took 2.7 to 9.7 mA.

The top's M7 straps stood at a uniform 8.1 um pitch from x = 7.2 um, with a
3 x 2 V6 array (6 cuts) at each crossing. The demux's middle, x = 159 um in
revision A, lies 2.96 um from the nearest VDD strap (x = 161.956 um) and
5.14 um from the other side's. Its ends lie 1.4 to 2.0 um from a strap.
With the command's resistances (M6 0.38 ohm a square, so 1.32 ohm/um on a
0.288 um strap, and V6 8.2 ohm a cut), the middle node of revision A on VDD
reads:

==================================  ============  ==========================
path from the node                  resistance    current
==================================  ============  ==========================
2.956 um of M6, 6 cuts (east)       3.90 + 1.37   5.42 mA
5.144 um of M6, 6 cuts (west)       6.79 + 1.37   3.47 mA
both in parallel                    3.20 ohm      8.89 mA, 28.4 mV
==================================  ============  ==========================

The command read 27.8 mV there. ``make top-ir`` rebuilds every strap of
the demux as a resistor ladder and gave 27.9 mV from the same injections.
Neither the M7 straps, which the command feeds over their whole length, nor
the sublinks took part.

Budget and design
-----------------

The 2% limit is 14 mV. We aimed at half of it at any node, with node
currents up to 11 mA, so that each node needs 0.6 ohm or less to an M7
strap. Two things were needed:

* **A strap on each node.** M7 takes at most 0.544 um, and wide straps
  must stand 0.072 um apart, so only one net's strap can lie on a node.
  In the middle the VDD strap lies on the node and a VSS strap sits either
  side, 0.616 um off. At each end a 0.288 um VDD strap lies flush with the
  demux's edge, and a 0.544 um VSS strap sits beside it. Where a strap of
  the uniform grid already covers an end node, the other net's strap goes
  inside it. That is the case for VSS at revision B's east end (x = 291 um).
* **More cuts.** The V6 arrays at the dense pitch of 0.08 um both ways hold
  21 cuts on a 0.544 x 0.288 um crossing (0.39 ohm), 9 on the 0.288 um end
  straps (0.91 ohm), against 6 (1.37 ohm). The cut spacing is then
  0.048 um, over the kit's 0.045 um. Every array on a partition's straps
  gets the dense pitch, the sublinks' too, with its footprint unchanged.

The budget for revision A, with the node currents of the trial run below:

=========================  ===============================================  ==========  =========  =======
node                       paths                                            resistance  current    drop
=========================  ===============================================  ==========  =========  =======
middle, VDD                21 cuts on the node, beside 2.96 and 5.14 um     0.34 ohm    10.5 mA    3.6 mV
middle, VSS                0.616 um and 21 cuts, twice                      0.60 ohm    10.0 mA    6.0 mV
west end, VDD              9 cuts on the node, beside 2.04 um and 21 cuts   0.70 ohm    5.1 mA     3.6 mV
west end, VSS              0.616 um and 21 cuts, beside 1.40 um             0.78 ohm    5.2 mA     4.1 mV
=========================  ===============================================  ==========  =========  =======

Note that the command's injections moved with the grid: the middle nodes
now take 8.2 to 11.4 mA and the end nodes 3.0 to 7.5 mA, against 5.7 to
9.7 and 2.7 to 8.3 mA before. The total is the demux's power as before.

Changing the floorplan or the routed top
----------------------------------------

The grid could be changed in the floorplan stage, with both tops laid out
again and the functional ECO run on them, or added on the routed tops of
release 1.1 as a stage of its own. We read what new straps would displace
on the routed tops. The top routes 1,460 um of signal wire on M7 in
revision A and 1,287 um in revision B, mostly in the band and over the
sublinks. Straps over the demux alone, from its halo (y = 99.81 um) to the
north edge, displace 4 signal nets in revision A and 2 in revision B, and no
clock net. Full-height straps would displace 5 and 10, among them ring_clk's
tree nets in revision B. The top's M6 is not used over the demux, whose
view blocks it, so the new V6 arrays take no signal wire.

A new layout from the floorplan would rebuild placement, clock tree and
timing closure of both tops for a change of a few nets. So the grid change
is a scripted stage on the routed tops of release 1.1:
``flow/9_grid_eco.tcl`` with ``flow/settings/rxl_top_grid.tcl``, run by
``make grid-eco REV=a`` (and ``b``) into ``build/rxl_top/rev_REV/grid``. It
finds the demux and its straps by query, adds the straps, arrays and the
straps' pin shapes on the north edge, gives the partitions' arrays the
dense pitch, destroys the wires of the displaced nets and routes them again
with global and detailed routing in incremental mode. No cell is added,
removed, resized or moved.

=====================================  ==============  ==============
stage report                           revision A      revision B
=====================================  ==============  ==============
new straps                             7               6
new V6 arrays on them                  91              78
partitions' arrays given 21 cuts       1,962           1,902
signal nets displaced                  4               2
router violations after the route      0               0
=====================================  ==============  ==============

The new straps, in um:

========  ======================================================  ==============================================
revision  VDD                                                     VSS
========  ======================================================  ==============================================
A         6.000-6.288, 158.728-159.272, 311.712-312.000           6.360-6.904, 158.112-158.656, 159.344-159.888,
                                                                  311.096-311.640
B         6.000-6.288, 148.228-148.772, 290.028-290.572           6.360-6.904, 147.612-148.156, 148.844-149.388
========  ======================================================  ==============================================

Each runs from y = 99.81 um to the north edge (171.69 um). In revision B
the router also moved one net beside the two displaced ones (``_01514_``,
an M6 jog under the new VSS strap at x = 148 um).

Trial sign-offs
---------------

Both tops after the stage were signed off in full in the release 1.1 build
folder (``signoff run signoff/rxl_top_grid.toml -j 8``, and ``-D rev=b -j
4``). Every group passed but two:

::

    PASS  ir           2 of 2 items passed, 631 s
    PASS  frozen       8 of 8 items passed, 139 s
    PASS  drc          3 of 3 items passed, 1200 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 6 (at most 4)
    ERROR record       0 of 1 items passed, 0 s

The command counts the two supply nets among the nets routed again, so the
goals now allow six in revision A and five in revision B
(``signoff/rxl_top_grid.rev_a.toml`` and ``rev_b``). The record needs
``--record``, which the release run gives. Revision B's run read its bench
from a patched copy that was made again while it ran, after the ``ring``
run gained its counter read phase (R-031). The release run is the one to
go by.

=======================================  ====================  ====================  ====================  ====================
figure                                   A, release 1.1        A, after the ECO      B, release 1.1        B, after the ECO
=======================================  ====================  ====================  ====================  ====================
IR by the command, VDD                   3.97% (27.8 mV)       1.16% (8.13 mV)       4.25% (29.8 mV)       1.16% (8.13 mV)
IR by the command, VSS                   3.57% (25.0 mV)       1.17% (8.17 mV)       2.63% (18.4 mV)       1.17% (8.17 mV)
worst node                               u_demux, middle       u_sublink1            u_demux, middle       u_sublink1
its current (largest demux node)         8.9 mA (VDD)          10.5 mA (VDD)         9.7 mA (VDD)          11.4 mA (VDD)
command's drop at the demux, VDD, VSS    27.8, 25.0 mV         3.57, 5.82 mV         29.8, 18.4 mV         3.89, 4.82 mV
``make top-ir``, VDD, VSS                1.03%, 1.03%          0.79%, 0.80%          1.04%, 1.02%          0.80%, 0.80%
setup (SS, func), hold (FF)              +133.6, +5.7 ps       +133.6, +5.7 ps       +100.8, +6.4 ps       +100.8, +6.4 ps
DRC markers, router violations           0, 0                  0, 0                  0, 0                  0, 0
signal wire on M7                        1,459.6 um            1,451.5 um            1,286.9 um            1,285.8 um
=======================================  ====================  ====================  ====================  ====================

The top's worst node is now the middle of ``u_sublink1``, whose drop also
fell, from 9.17 to 8.13 mV on VDD and from 9.21 to 8.17 mV on VSS, with its
denser arrays. The same node is the worst in both revisions, because the
sublinks and their arrays are alike in both.

Pictures of the command's drop, from its voltage report
(``make ir-image``): each cell's supply pin coloured from blue (0 mV) to
red (28 mV), the partitions with a square at their worst node, and the
net's M7 straps in grey. Release 1.1's tops are in
``img/rxl_top_eco_a_ir_VDD.png`` (and ``VSS``, and revision B's), and the
tops after the ECO, from the release run, in ``img/rxl_top_grid_a_ir_VDD.png``
and the like.

.. image:: img/rxl_top_eco_a_ir_VDD.png

Checks changed with the grid
----------------------------

* ``make top-ir`` reads each array's cuts from the layout, and compares its
  model with the command's drop at the demux's own worst node, since the
  top's worst is now a sublink. The injections are read at the node where
  the analysis draws them, which after the ECO is often an array's node.
  Given release 1.1's layout with the trial run's analysis, it failed on
  the first crossing without an array, as it must.
* ``make grid-layout REV=a`` compares the top's DEF with release 1.1's:
  only supply wiring and supply pins may change, besides the nets allowed,
  and the netlist must be the same file.
* ``make pin-compare`` lists each revision's own straps apart. Without that
  it fails on the tops after the ECO, since the straps follow each
  revision's demux.
* ``make shift-links`` reads the tops after the ECO: every one of the
  18,777 links is timed in both revisions, worst hold 1.84 ps (A) and
  4.42 ps (B), both inside the demux.
* Flat timing on revision A's top after the ECO: setup +59 ps, hold +2 ps,
  as before.

Not run here: flat timing of revision B, the scan shift and reset checks
and the equivalence proofs on the tops after the ECO. The release run runs
them all. The layout was not built from the floorplan, so the number of
free sites in the channel band is as in release 1.1.
