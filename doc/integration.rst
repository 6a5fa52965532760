Unity-RXL integration notes
===========================

These notes are for the team that places Unity-RXL in the GPU, twelve times,
one for each scale-up port. The block is ``rxl_top``. Its partitions
(``rxl_sublink`` four times and ``rxl_demux``) are already inside its GDS and
netlist, so the GPU sees one hard macro. Both revisions are handed off:
revision A on the full outline and revision B on an outline 13.2 um
narrower, which leaves a strip at the east edge for the transmit layer.
Release 2.4 hands off a base of every level laid out from the RTL, with
spare cells for metal-only fixes (section "Spare cells"). Its RTL holds
the three ECO rounds before it, the mends of seven receive faults and the
sublink's smaller netlist, and every spare is free. The demux's layouts are
release 2.0's and the sublink's release 2.3's, byte for byte, and the tops
are new. Figures here name the run that made
them. The sign-off state of each level and revision is in the README.

Views
-----

``make handoff REV=a`` (or ``REV=b``) builds the views of every level of
that revision and gathers them in ``build/handoff/rev_REV``, one folder per
level. Nothing of it is committed. The run records list each view with its
size and checksum (run R-047 for release 2.3, R-040 for release 2.1, R-037 for release 2.0, R-034
for release 1.2, R-030 for release 1.1 and R-023 for release 1.0, each from
its release run's build). The views of releases 2.2 and 2.4 were not built.

=====================  ==============================================================
view                   content
=====================  ==============================================================
``LEVEL.gds``          layout, the kit's cells and the partitions merged in
``LEVEL.lef``          abstract with pins and obstructions
``LEVEL_slow.lib``     timing at SS, 0.63 V, 100 C (also ``_typical`` and ``_fast``)
``LEVEL.v``            final netlist, with the scan chains stitched
``LEVEL.spef``         parasitics extracted from the final layout
``L.M.C.sdc``          constraints of level L in mode M (func, shift) at corner C (SS,
                       TT, FF), with the clock arrival that the port delays count
                       from written in as numbers
``LEVEL.spares.csv``   the spare cells: type, place, the tie of each input, the
                       chain and clock of each flop
``reports/``           the sign-off run's worst setup and hold paths per mode and
                       corner, and the static drop per supply net
=====================  ==============================================================

Each Liberty view is written in a session with one corner loaded and from
constraints without a driving cell, so that its clock-to-output is the
block's own and no view takes the slow corner's delays. The views of
revision B's sublink are revision A's: the sublink is frozen and its GDS is
the same, byte for byte. The stand-alone SDCs are timed again beside the
project's own constraints and must give every port the same slack (within
0.001 ps in run R-023).

The least period of each clock pin in a Liberty view is the larger of two
figures: what the block's own register paths need, and the least period of
any partition or register file inside it. A path that reads an output's net
inside the block is timed at the constraints' port load. The views of
release 2.1 (run R-040) were written before this rule. There revision B's
demux and both tops give the clock period itself at SS, and the tops' figure
at FF lies below the demux's own.

The GPU uses the top's views alone. A partition's views are what the top
was closed against, for a team that re-runs the top.

Outline and pin plan
--------------------

=================  ================  ================  ==============================
level              revision A (um)   revision B (um)   placed at (lower left, um)
=================  ================  ================  ==============================
``rxl_top``        330 x 171.69      316.8 x 171.69    in the GPU
``rxl_sublink``    70 x 82.35        the same GDS      x = 6, 81.984, 158.016, 234;
                                                       y = 6
``rxl_demux``      306 x 65.34       285 x 65.34       6, 100.35
=================  ================  ================  ==============================

The sublinks stand in a row along the south edge, the top's own logic in a
12 um band from y = 88.35 to 100.35, and the demux above it. The outlines
and their sizing are in "Unity-RXL specification", section "Floorplan,
revision A".

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 48

   * - Edge
     - Layer
     - Pins
     - Where
   * - south
     - M5
     - ``phy_data``, ``phy_valid``, ``core_clk``, ``core_rst_n``
     - ``phy_*`` straight under their sublink pins; ``core_clk`` and
       ``core_rst_n`` at x = 154.6 to 155.4, between the second and third
       sublink
   * - north
     - M5
     - ``sw_*``
     - straight over their demux pins, x = 6 to 291; ``sw_ready`` at
       x = 290.6
   * - west
     - M4
     - ``ring_*``, ``scan_*``
     - y = 80.3 to 110.3, facing the ring at the band's west end
   * - east
     - M4
     - ``tx_*``
     - y = 82.3 to 108.3, facing the transmit-layer logic

What moves with the strip in revision B:

* the east edge, from x = 330 to x = 316.8, and with it every ``tx_*`` pin,
  13.2 um west, at the same y and in the same order;
* the transmit-layer logic and the E11 registers at the east end of the band;
* the demux's east edge, from 312 to 291 um, as the demux is re-placed at
  285 um wide.

What does not move: every south, north and west pin (same coordinates and
shapes), every supply pin of the uniform grid, and the four sublinks (same
GDS, same places). The supply straps over the demux's nodes follow each
revision's demux (section "Supply pins and IR drop"). ``make pin-compare``
compares every pin of both revisions' tops, supply pins included, and lists
those straps apart, and ``make sublink-gds`` finds the sublink's layout the
same in both tops and in its own GDS, placed four times alike. Both pass in
the release run (R-033).

Supply pins and IR drop
-----------------------

The block's supply pins are VDD and VSS shapes on M7. The uniform grid
gives 120 of each net: 39 straps of each net, 0.544 um wide and at an
8.1 um pitch from x = 7.2 um, over the block's height, and shorter M7
pieces of the top's own grid at the west edge (x = 2.4 to 3.6 um) and
beside the fourth sublink (x = 230.4 to 231.6 um, up to y = 89.8 um). The
last strap pair stands at x = 314.9 to 316.1 um, so both revisions have
these pins alike and none is lost with the strip (``make pin-compare``).

The top's grid adds straps over the ends and the middle of the demux, from
y = 99.81 um to the north edge, where they are pins too. Release 1.2 added
them by an ECO stage, and from release 2.0 the floorplan's grid builds them
at the same places:

========  ====================================================  ====================================================
revision  VDD (x, um)                                           VSS (x, um)
========  ====================================================  ====================================================
A         6.000-6.288, 158.728-159.272, 311.712-312.000         6.360-6.904, 158.112-158.656, 159.344-159.888,
                                                                311.096-311.640
B         6.000-6.288, 148.228-148.772, 290.028-290.572         6.360-6.904, 147.612-148.156, 148.844-149.388
========  ====================================================  ====================================================

The GPU's grid must feed every strap from above M7, the new ones too. Signals use M2 to M7 in the top and M2 to
M6 in the partitions, so the GPU may route over the block only above M7.

Each partition's supply pins are its M6 straps, at a 5.4 um pitch, which
the top joins to its M7 straps. The specification allows a static drop of
3% of the 0.7 V supply on each rail. The drop at the top and the drop inside
a partition add on any path to a partition's cells, so the limit is shared
out as 1.0% inside each partition and 2.0% in the top, counted with the
top's M7 straps as ideal sources ("Unity-RXL specification", section "Power
grid and IR drop"). The GPU's own drop down to the M7 straps comes on top
of these 3%.

The sign-off command puts each partition's whole current on three nodes of
each of its M6 straps, both ends and the middle. On the uniform grid the
demux's middle node lay up to 5 um of M6 from an M7 strap, behind a 6-cut
V6 array, and the command read 3.97% (revision A) and 4.25% (revision B)
on VDD in releases 1.0 and 1.1 (R-022, R-029). The added straps lie on
those nodes, and every V6 array on a partition's straps has 21 cuts (9 on
the narrow straps at the demux's west and east edge). The command reads
1.16% on VDD and 1.17% on VSS in both revisions, at the middle of the
second sublink (R-033 for release 1.2, R-036 for release 2.0). The
project's own check (``make top-ir``), which puts the demux's current where
the demux's own run draws it, reads 0.79% to 0.80%. Inside the partitions
the command reads 0.47% (sublink), 0.55% (demux A) and 0.50% (demux B) in
release 2.0, each against its 1%.

Clocks
------

========  =====  =========================  ====================================
clock     pin    period                     clocks
========  =====  =========================  ====================================
core_clk  south  888.8 ps (1.125 GHz) in    everything but the register ring
                 func, 10 ns in shift
ring_clk  west   10 ns, asynchronous to     the register ring and its side of
                 core_clk                   the two crossings
========  =====  =========================  ====================================

Each clock has one tree inside the block, with no generated clock. The
core_clk tree runs a trunk up the channel between the second and third
sublink into the band and balances the four sublinks' clock pins, the
demux's clock pin and the top's own registers against each other, allowing
for the insertion delay that each partition's view reports. The insertion
delay to balance the GPU's tree against is in the top's Liberty views. The
clock gates are ASAP7 integrated clock gates whose test pin is ``scan_en``,
so every gated register is clocked in shift.

Setup between the clocks is held to one core_clk period (888.8 ps, clock
latency left out) and their hold is not checked, since an asynchronous
capture has no hold edge. The two domains meet only in the configuration
pull and the counter snapshot, each a handshake through a two-stage
synchroniser with its held data loaded behind a clock gate.

Resets and modes
----------------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any
time, each alone. The block synchronises their release itself, and each
pin reaches only the two flops of its own synchroniser; their timing from
the pin is one period of their clock, with no hold. A core reset alone is a
link reset for the far end, which must restart its sequence numbers at 0
once ``tx_ready`` rises. The cycles are in "Unity-RXL interface", section
"Resets".

There are two modes. In func, ``scan_en`` is 0 and core_clk runs at
1.125 GHz. In shift, ``scan_en`` is 1 and both clocks run at 100 MHz, with
every port held to 4 ns. A capture cycle at 100 MHz needs no mode of its
own, since func is tighter for setup and hold does not depend on the
period. Each timing exception is scoped to the mode whose held value
justifies it.

The shift SDCs hold ``scan_en`` at 1 on each of its loads behind the
port's buffers and inverters, not on the port, and leave the clock gates'
SE pins free. A timer that reads the kit's own Liberty and sees SE held at
1 takes the gate's conditional falling arc and drops its only arc with a
rising edge, so no register behind a gate would be timed in shift (run
R-027). A team that writes its own shift constraints for the block must
keep SE free in the same way.

Port budgets and what they count from
-------------------------------------

Every port delay counts from the mean clock arrival at the level's own
registers, midway between early and late, at each corner. The project's
constraints find that mean on the built tree and name the register nearest
it as the delay's reference. The stand-alone SDCs of the hand-off write the
same arrival in as a number for each corner, so a tool that cannot run the
project's constraints reads the same budgets. Every input is taken as
driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF, and
every path carries a 5% derate, 27 ps of setup and 8 ps of hold
uncertainty.

The top's budgets outside the block, in func:

=================================  =====================  =================
ports                              func (core_clk)        shift (100 MHz)
=================================  =====================  =================
``phy_*`` inputs                   360 ps                 4 ns
``sw_*`` outputs, ``sw_credit``    440 ps                 4 ns
``tx_*`` both ways                 400 ps                 4 ns
``ring_*`` (on ring_clk)           4 ns                   4 ns
``scan_*``                         not timed              4 ns
=================================  =====================  =================

Minimum delays outside are 0 ps. What is left inside follows from the
period and the setup uncertainty: 502 ps for the PHY inputs, 422 ps for the
switch bus and 462 ps for the sideband.

The partitions were closed against these budgets, each from its own mean
register arrival:

==============  ==================================  ==================  ===========
partition       ports                               outside, max        min
==============  ==================================  ==================  ===========
sublink         ``phy_*``                           400 ps              0 ps
sublink         band inputs and outputs             738.8 ps            0 ps
demux           ``sw_*`` outputs, ``sw_credit``     480 ps              0 ps
demux           band inputs                         738.8 ps            20 ps
demux           band outputs                        738.8 ps            0 ps
==============  ==================================  ==================  ===========

A partition's band port is registered on both sides, so each side has 150 ps
inside. The top spends the 40 ps between a partition's PHY or switch budget
and its own on its port buffer and the 6 um of wire to the edge. Two further
shares bind the top, and neither is in the partitions' views:

* every demux output leaves its pin within 60 ps of transition at SS, which
  the demux's flow holds from its clock tree on;
* every band input of the demux changes no sooner than 20 ps after the
  demux's mean register arrival at FF. The top's ECO pads every band input
  to that and a 2 ps margin, counted from the clock at the demux's clock pin
  and the mean arrival inside the demux that the demux's fast view session
  writes (``rxl_demux_clock_fast.txt`` beside its views). Flat timing reads
  the earliest band input at 23.4 ps (revision A) and 27.8 ps (revision B)
  in the release run (R-049).

The register ring and the scan chains
-------------------------------------

The ring carries 16-bit words on ``ring_in_data`` and ``ring_out_data``
(with ``ring_in_valid`` and ``ring_out_valid``) on ring_clk, at the west
edge. A frame is a command word and a data word in consecutive cycles, and
the block passes every word on two ring_clk cycles after it arrived. The
registers, their addresses and resets are in "Unity-RXL interface", section
"Register ring". The core takes the lane maps, grants and replay timeout
only at a link training, through the configuration pull, and the error
counters reach the ring through a snapshot within 12 ring cycles. On an
aligned link a write to any of them starts such a training, so the
controller writes the configuration once, after each ring reset, and not
in passing: every write costs a training and a replay.

From release 2.1 the twelve ports can share one ring. Chain them from the
controller's output through each port's ``ring_in_*`` and ``ring_out_*`` in
turn and back to the controller's input. A port serves the frames that
reach it with node 0 and lowers the node field of every command word by
one. The port ``k``-th along the ring, counting from 0 at the controller,
therefore answers to node ``k``, and the order of the ports along the ring
is their node numbering. A ring can hold up to 128 ports. A word spends two
ring cycles in each port, 24 on a ring of twelve.

After any ring reset the controller must leave at least one idle ring cycle
before its next frame, because a port frames from the first valid word
after its reset. A ring reset of one port alone loses or misframes the
frames in flight and must reach the controller, which then treats it as a
ring reset. The node field of a returned frame is the sent one less the
number of ports it passed, modulo 128 (a frame for node 2 comes back with
118 on a ring of twelve), and the controller can check the port count with
it on any frame. In release 2.0 and earlier every port serves node 0, and
each port needs a ring of its own.

Scan is full, with 26 chains from ``scan_in[i]`` to ``scan_out[i]`` on the
west edge and one clock domain to a chain. The reset synchronisers are the
only flops outside the chains. The chains are stitched in revision A and
kept, in the same order, in revision B. The flop counts, from the flow's
``scan_chains.rpt`` of each level in the release run:

==========  ==========================================  ==========  ===============
chains      level                                       clock       flops a chain
==========  ==========================================  ==========  ===============
0           top's own                                   core_clk    637
1           top's own (the ring)                        ring_clk    273
2 to 17     ``u_sublink0`` to ``u_sublink3`` (sublink   core_clk    704 or 705
            ``k`` on chains ``4k+2`` to ``4k+5``)
18 to 25    ``u_demux``                                 core_clk    823 or 824
==========  ==========================================  ==========  ===============

A load or unload therefore takes 824 shift cycles. The scan flops
(``SDFH``) have only an inverted output, so a chain inverts the data
wherever it passes an odd number of them: the shift simulation (``make
scan-shift``) predicts each chain's output from its flops and checks it,
for every level and both revisions.

What in the views is estimated
------------------------------

The register files (``fakeregfile_64x64``, four in each sublink, and
``fakeregfile_128x64``, fourteen in the demux) have only a typical timing
view in the kit. Their delays at SS and FF are that view derated by 10%
(late) and 10% (early), where the cells take 5%. So every figure that rests
on them is an estimate:

* in each partition's Liberty views at SS and FF, every arc whose path
  runs through a register file: the sublink's deskew FIFO reads and what
  follows them, and the demux's packet-buffer reads onto ``sw_data``;
* the hold padding in front of every register-file input (one delay cell
  each, 312 in a sublink and 1,120 in the demux), sized against the view's
  50 ps hold derated to 55 ps;
* at the top, the same arcs as the top's views give them, and so the
  slack of every path through a partition's register file;
* the register files' power (3 mW each for 64x64, 4 mW each for 128x64),
  which the IR-drop figures count as given, not as measured.

The sign-off command notes each such path as an estimate. Nothing else in
the views rests on a typical-only model.

What the far end must do
------------------------

These rules bind the transmitter at the other end of the cable, and come
from "Unity-RXL interface":

* send alignment markers at least 128 words apart at all times;
* send four null flits before it holds ``phy_valid`` low;
* write its current acknowledge and credit totals into every flit, a resent
  one too;
* never send a slice whose four lanes all equal the marker pattern as data;
* keep its own replay timer when ``REPLAY_TIMEOUT`` is set to 0.

Spare cells
-----------

Every level holds groups of spare cells for a fix in the metal layers alone
(see "Unity-RXL specification", section "Spare cells"). The hand-off gives
each level's list as ``LEVEL.spares.csv``: every spare instance with its
cell type and place, the net and tie cell that hold each input, for each
spare flop its chain, its position along the chain from ``scan_in`` and its
clock, and whether the spare is used or free, with the count of each per
group.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Level
     - Groups
     - One group
   * - ``rxl_sublink``
     - 16
     - flop, 2 XOR2x2, AO22x1, NAND2x1, NOR2x1, INVx1, BUFx2, ties
   * - ``rxl_demux``
     - 38
     - flop, XOR2x2, AO22x1, AO221x1, NAND2x1, NOR2x1, INVx1, BUFx2, ties
   * - ``rxl_top``
     - 9
     - core_clk flop, ring_clk flop, XOR2x2, AO22x1, NAND2x1, NOR2x1, INVx1,
       BUFx2, ties

A fix is mapped onto the nearest group that holds the cells it needs:

- A gate in a path. Cut the tie at the inputs the fix uses, wire them and
  the output into the path, and leave the other inputs on the tie. A 2:1
  select is the AO22 with one select inverted by the group's INV, an AND is
  the NAND2 and INV, an OR is the NOR2 and INV.
- A new register. Take the group's flop of the right clock. Its clock, scan
  enable and chain are wired already, so only D changes. For a register with
  the RTL's synchronous reset, D is the data ANDed with the level's
  registered reset (``reset_n`` in a partition, ``core_reset_n`` or
  ``ring_reset_n`` at the top) through the group's NAND2 and INV. The flop's
  output is QN, so the logic it feeds takes the inverse or the group's INV.
- A constant. The group's TIEHIx1 gives a 1, and its TIELOx1 a 0.

Every spare of every level is free in release 2.4, since release 2.1's ring
change, which used the top's groups 0 to 3, is now made from the RTL. The
hand-off's spare lists mark each spare as used or free.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Level
     - Used in release 2.4
     - Left
   * - ``rxl_sublink``
     - none
     - 16 groups whole
   * - ``rxl_demux``
     - none
     - 38 groups whole
   * - ``rxl_top``
     - none
     - 9 groups whole

The flop stays on its chain, so the scan patterns after a fix must be made
again from the new netlist. Such a fix moves no cell and adds no clock-tree
sink, so it is signed off with the base layers, placement, clock tree, ports,
pins, pin order and outline frozen. The reach figures in the README bound
the wire that a fix adds.

ECO history
-----------

Each round changed the routed layouts of the frozen design, and its RTL and
test changes were a patch applied to a copy. Release 2.0 carries rounds 1
and 2 in its RTL and in the top's floorplan grid, and release 2.2 carries
round 3 in its RTL, and each lays its levels out again. Each round's
scripts, patches and configurations are kept in ``eco/`` as they ran, and
they rebuild only from their own release commits.

.. list-table::
   :header-rows: 1
   :widths: 8 8 36 24 24

   * - round
     - release
     - reason
     - cells and nets
     - runs
   * - 1
     - 1.1
     - ``SEQ_ERRORS`` (0x11) counts a good data flit ahead of the expected
       number only outside replay wait, so that a CRC error no longer adds
       the flits in flight behind it ("Unity-RXL interface", register
       table).
     - in each top, one AND gate before ``u_error_counters.event_seen[1]``
       and three nets routed again; nothing moved, no partition changed
     - R-025 (change and checklist), R-026 (equivalence), R-028 (trial
       sign-off), R-029 (release), R-030 (hand-off)
   * - 2
     - 1.2
     - The sign-off command's static drop at the top was 4% at the demux's
       supply nodes. M7 straps are added on those nodes and every V6 array
       on a partition's straps gets 21 cuts.
     - in each top, no cell; 7 (A) or 6 (B) new M7 straps, which are
       supply pins too, and 4 (A) or 3 (B) signal nets routed again;
       netlist unchanged
     - R-032 (budget, design, trial sign-offs), R-033 (release), R-034
       (hand-off)
   * - 3
     - 2.1
     - Every command word leaves with its node field one less, and a block
       serves a frame that arrives for node 0, so that the twelve ports on
       one register ring serve nodes 0 to 11 by their place on it
       ("Unity-RXL interface", section "Register ring").
     - in each top, the XOR, AO22, NAND2, NOR2, INV and BUF of spare groups
       0 to 3 (23 gates), seven compare inputs moved to the other polarity,
       no cell added, moved or resized; 56 (A) or 57 (B) nets routed again
       on M2 to M7; no partition changed
     - R-038 (mapping, trials), R-039 (release), R-040 (hand-off)

