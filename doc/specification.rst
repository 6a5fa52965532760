Unity-RXL specification
=======================

Unity-RXL is the receive link layer of one GPU-to-switch scale-up port. It
takes one 1,024-bit flit per cycle from the PHY at 1.125 GHz (core_clk period
0.8888 ns), checks it, asks the transmit layer for a replay when a flit is
bad, and hands the packets to the switch on an 896-bit bus. The design is
built in the ASAP7 PDK as three hardened levels: the sublink partition
``rxl_sublink`` (placed four times), the demux partition ``rxl_demux``, and
the top ``rxl_top``, which holds the check, release, replay and register ring
and places the partitions.

What is seen at the pins and registers of every level (flit format, CRC,
ports, registers and reset outcomes) is given in "Unity-RXL interface", which
is binding where the two documents differ. Figures marked as estimates rest
on the planned cell counts or on the macros' typical-only timing view, and
are replaced by measured ones as the runs come in.

Function
--------

The PHY delivers four sublinks of four 64-bit lanes each per cycle. A flit
is striped as one 256-bit slice per sublink. Sublink ``k`` carries sectors
``2k`` and ``2k+1``, so sublink 3 carries sector 6 and the control sector.
Each sublink aligns and deskews its lanes, writes its slices into a
64-entry deskew FIFO and computes the partial CRC of each slice it reads
out. The top releases all four FIFOs in the same cycle, combines the four
partial CRCs, checks the sequence number and drives the replay request. The
demux partition writes each accepted data flit into a 128-slot packet
buffer, queues one descriptor per packet in the packet's virtual channel and
reads whole packets out onto the switch bus.

The flit, header and control sector layouts are in "Unity-RXL interface",
section "Flit format", and the CRC and alignment marker in its sections "CRC"
and "Alignment marker". Two points shape the design:

* Each sublink computes the CRC remainder of its slice as if it were a
  whole message. The four sublinks are then identical (one RTL module, one
  GDS, no position strap), and the top multiplies the partials of sublinks 0
  to 2 by ``x^768``, ``x^512`` and ``x^256`` with fixed 32 x 32 XOR matrices.
  Because the CRC field is the tail of the flit, a good flit leaves one fixed
  residue and no sublink has to mask the CRC field.
* A null flit (zero valid mask) takes no sequence number, no slot and no
  credit. It still carries the acknowledge and credit fields, which are
  running totals. Any good flit may update them, and a dropped flit loses
  nothing.

Pipeline
--------

The core pipeline is named by its register edges. Edge ``En`` ends cycle
``n-1``, counting the cycle in which a slice is on the ``phy_data`` pins as
cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 10 24 58

   * - Edge
     - Level
     - Unit
     - Work in the cycle before the edge
   * - E1
     - sublink
     - input register
     - ``phy_data`` and ``phy_valid`` captured at the south edge
   * - E2
     - sublink
     - block aligner
     - 128-to-64 rotate per lane by the locked bit offset, alignment-marker
       search beside it, its hits kept for the sublink's lock
   * - E3
     - sublink
     - lane deskew and lane map
     - per-lane skew FIFO on flops, then the lane map from the ring
   * - E4
     - sublink
     - FIFO write register
     - write data, address and enable for the four macros
   * - E5
     - sublink
     - deskew FIFO
     - macro write, valid and marker flags of the first two entries
       registered and sent north
   * - E6
     - sublink
     - read-enable register
     - captures the top's release, combined from all four flag sets
   * - E7
     - sublink
     - FIFO read
     - the macro samples read enable and address, data follows 218 ps later
   * - E8
     - sublink
     - read data register
     -
   * - E9
     - sublink
     - partial CRC
     - slice (256 bits) and partial CRC (32 bits) registered at the north
       edge
   * - E10
     - top
     - check
     - CRC combine registered as a 32-bit remainder, sequence compared with
       expected and expected + 1
   * - E11
     - top
     - replay
     - remainder compared with the residue, flit accepted or dropped, replay
       request and sequence registered at the east end

A bad slice that is on the pins in cycle 0, with no sublink skew and its
FIFO empty, is written at E5 (end of cycle 4), released at E6 (end of cycle
5), read out at E9 (end of cycle 8) and judged at E11 (end of cycle 10), so
``tx_replay_valid`` rises in cycle 11. The specification's limit is 14
cycles, which leaves three cycles of margin. A stage may be added only with
a written reason in this section and a new count. The count is measured by
the ``replay_latency`` run of the testbench.

Deskew FIFO and release
-----------------------

Each sublink locks and deskews its four lanes together on one marker group
and then writes each valid slice into its FIFO, with a marker flag on marker
slices. The lock keeps the last ten words of each lane's marker hits and
their offsets in flops (some 400 in a sublink with the candidates that wait
for the next group), and takes a group where three or four lanes show a
single hit within 3 words of each other. A lane that locked alone at its
first match would find the same data again after every restart. The group
rule leaves one case open: a lane whose data puts the pattern within 3 words
of its marker at the same place at every group keeps two candidates, and its
sublink does not lock ("Unity-RXL interface", section "Link training"). The top
aligns the four FIFOs by discarding heads until all four heads are markers,
pops the four markers together, and from then on pops all four FIFOs in the
same cycle whenever all four hold an entry. Markers are dropped at release.
A write into a full FIFO is dropped rather than made, to avoid landing on
the entry being read. It is counted and forces realignment. The 64 entries,
less the few that are in flight while a release is decided, give the 60 words
of inter-sublink skew stated in the interface.

The release is the one path that must close in a single cycle across two
partition crossings. The flags registered at E5 travel north, are combined in
the band and must reach all four read-enable registers at E6. The flags
registered at E5 cannot yet show a pop decided in the same cycle, so each
sublink sends the flags of its head entry and of the entry behind it. The top
keeps a registered copy of each release and, for a FIFO it popped in
the cycle before, uses the second pair.

For example, let a marker be at the head and a data slice behind it in all
four FIFOs. The top pops the markers in cycle ``t``. In cycle ``t+1`` the head
flags still show a marker, because the pop has not reached E5 yet. The top
knows that it popped, reads the second pair, sees data and releases a flit.
Using the stale head flags instead would drop the data slice as a marker and
then release the next marker as a flit, which costs a CRC error and a replay
every marker period. The same rule keeps a gap in ``phy_valid`` from popping
an empty FIFO (the second valid flag is low) and keeps the discards during
alignment from removing the marker they wait for.

The release logic, with its two-entry flags, is model-checked cycle by cycle
before its RTL is written (see "Protocol model check").

Check and replay
----------------

The combined CRC remainder and the sequence compares do not fit one cycle
with RVT cells. The combine and compare take about 680 to 710 ps (estimate),
against some 610 ps left after the sublink's output share, setup, uncertainty
and derate. So E10 registers the 32-bit remainder and the two sequence
compares, and E11 compares the remainder with the residue and registers the
decision and the replay request at the east end. The count stays at 11.

The sequence check reads the expected number at E10 and writes it at E11. A
flit that follows a good one therefore compares against expected + 1, which
is computed beside the plain compare in the same cycle. The outcome of every
combination of CRC, sequence and replay wait is tabled in "Unity-RXL
interface", section "Release and check". The model of the release and check
pipeline covers the bypass and the replay-wait state.

A good data flit ahead of the expected number outside replay wait is a
sequence gap: a flit was lost on the way, so the check asks for a replay
from the expected number and counts the gap in ``SEQ_ERRORS``. The data
flits that arrive behind it, or behind a bad flit, while the request is on
its way are dropped by go-back-N and come again with the replay. They are
not counted, so the counter tells lost flits from CRC errors. For example, a
CRC error with five data flits in flight behind it adds 1 to ``CRC_ERRORS``
and nothing to ``SEQ_ERRORS``. Release 1.0 counted every good data flit
ahead of the expected number, also in replay wait, and read 5 there. Release
1.1 changes this one event in the top (``rxl_flit_check``), and the replay
request, the replay wait and the other counters are as before.

Packet buffer and switch bus
----------------------------

Only a data flit takes a slot. The demux partition writes the seven sectors of
each accepted data flit into one slot across seven banks, taking the slot
from a free list. A next-slot table (128 entries of 7 bits) links slots in
arrival order. Each header sector becomes a descriptor (start slot, start
bank, length and the decoded header fields) in its channel's queue of
``DESC_DEPTH`` entries. Up to seven headers can arrive in one flit and all
can belong to one channel. A queue therefore takes up to seven writes a
cycle.

A packet is read only once its last sector is in the buffer. A round-robin
scheduler picks one channel whose head packet is complete and which holds a
switch credit. Reading seven sectors from (slot ``s``, bank ``b``) takes banks
``b`` to 6 of slot ``s`` and banks 0 to ``b-1`` of ``next(s)``, the rotate
crossbar turns them by ``b``, and the next beat starts at (``next(s)``,
``b``). For example, a 10-sector packet that starts at (``s``, 4) leaves in
two beats. The first reads banks 4 to 6 of ``s`` and banks 0 to 3 of
``next(s)`` (``sw_count`` = 7), and the second reads banks 4 to 6 of
``next(s)`` (``sw_count`` = 3).

Only the banks that hold the packet's sectors are enabled. Besides saving
power, this keeps a short packet's read off the slot that is being written
in the same cycle, which a seven-bank read would hit. A slot returns to the
free list when its last pending sector has been read, and a slot is written
only after it has returned. A read and a write of one address therefore do
not meet in a macro.

The crossbar is seven broadcast buses, one per bank, running along the row,
with output sector ``j``'s select and register placed above bank ``j``. Any
cut across the row therefore carries 896 crossbar wires, which sets the
demux height (see the floorplan below).

Credits and throughput
----------------------

The far end holds two kinds of credit for this receiver: buffer slots (one
per sequenced data flit, ``SLOT_GRANT`` at most 128) and descriptor entries
(one per packet per channel, ``DESC_GRANT`` at most ``DESC_DEPTH``). Both
return through ``tx_free_slot`` and ``tx_free_desc`` to our transmit layer,
which carries them to the far end. A replayed flit consumes no new credit,
because credit is taken once per sequence number. The protocol model checks
this accounting.

The credit loop of a slot runs from one send that spends its credit to the
next send that spends it again. It has three parts:

* The return, from a change of ``tx_free_*`` to the far end's next send that
  spends the returned credit. This covers our transmit layer, the link out
  and the far end's receive and transmit layers.
* The forward flight, from that send until the flit's last slice is on our
  ``phy_data`` pins. The last slice comes on the latest sublink, so the skew
  between sublinks is part of the flight.
* Inside the block, from a flit's last slice on the pins to its slot and its
  packet's descriptor being counted on ``tx_free_*``. With the channel
  holding a switch credit and nothing queued ahead, we estimate 17 cycles:
  11 until the accept reaches the demux, one for its input register, one to
  take a slot and load the bank write registers, one for the read issue
  (beside the macro write), and three registers on the way out (the demux
  free counter, the top's input register and the ``tx_free_*`` register).
  We budget 20 cycles. The receive part is to be measured in the
  ``credits`` run.

The return and the latest sublink's forward flight together are the
specification's 64 cycles, so the loop used below is ``L = 64 + 20 = 84``
cycles, plus the time a slot waits for the rest of its packet or for the
switch. A link whose sublinks are 60 words apart therefore leaves only a
few cycles for the return, and one with a longer return runs below full rate in
proportion: at a return of 64 cycles and 60 words of skew the loop is 148
cycles plus the wait, and 128 slots carry at most ``128 / 157`` of full rate
with 63-sector packets. The testbench's far-end model keeps the two delays
apart: it spends a returned credit after the return delay, and each sublink
adds its own flight, with the two summing to 64 on the latest sublink.

One flit per cycle holds only where all of the following hold.

Slots
  At full rate the far end needs ``L`` slots in flight, plus one for each
  cycle a slot waits for the rest of its packet or for the switch. With 128
  slots, ``128 - 84 = 44`` cycles are left for that wait. A 63-sector packet
  spans nine flits, and its first slot waits 8 cycles for the last one,
  which fits.

Descriptors
  With ``c`` busy channels sending ``p`` packets per cycle in all, the
  descriptors in flight are ``p x L``. Then ``p x L <= DESC_DEPTH x c``, and no
  single channel may exceed ``DESC_DEPTH / L`` packets per cycle. At
  ``DESC_DEPTH`` = 6 and ``L`` = 84, all eight channels carry at most
  ``48 / 84 = 0.57`` packets per cycle, so full rate needs a mean packet
  length of at least ``7 / 0.57 = 12.3`` sectors. The workload's packets of
  7 to 63 sectors average 35, or 0.2 packets per cycle and about 17
  descriptors in flight, which fits.

Single channel
  One channel carries at most ``6 / 84 = 0.071`` packets per cycle.
  Seven-sector packets on one channel therefore run at 0.071 flits per cycle
  (about 82 Gb/s), and one-sector packets at 0.071 sectors per cycle. Full
  rate on one channel would need packets of ``7 x 84 / 6 = 98`` sectors,
  longer than the 64-sector maximum. One channel alone cannot reach full
  rate at ``DESC_DEPTH`` = 6 (at 12 it needs 49 sectors). The
  ``short_packets`` run shows this limit. The depth limits short packets in
  flight, not the flit rate.

Blocked channels
  A channel whose switch credit is withheld keeps its packets, and so its
  slots, in the buffer. Slots are one pool for all channels, so without a
  rule two blocked channels could take every slot and stop the others, even
  where the switch waits for one of those others to unblock them. The far
  end therefore reserves 10 slots for each channel (a 64-sector packet
  touches at most ``ceil((64 + 6) / 7) = 10`` slots) and shares the rest of
  ``SLOT_GRANT``, 48 at the default grant. A slot is charged to every channel
  that has a sector in it, and the charge is released when that channel's
  descriptor credit for the packet returns. Before it sends a packet's
  header, the far end must be able to charge every slot that the packet can
  touch to the channel's reserve or to the shared part, so a packet once
  started always finishes. Two blocked channels then hold at most
  ``10 + 10 + 48 = 68`` slots, and every other channel can still send a
  packet of any length. ``SLOT_GRANT`` must be at least 80 for this rule.
  The receiver needs no part in it, since it frees slots as before. Without
  the rule, two blocked channels at ``DESC_DEPTH`` = 6 can hold
  ``2 x 6 x 10 = 120`` slots, which at the default grant of 128 leaves less
  than one longest packet.

Switch bus
  One packet leaves per cycle at most, and its beats carry up to seven
  sectors each. The output keeps pace only for packets of seven sectors or a
  multiple of seven. A 10-sector packet takes two beats, and a stream of them
  runs at 10 / 14 of full rate. The switch must also keep each busy
  channel's credit above zero.

Alignment markers
  A marker takes one cycle and carries no flit. Full rate is
  ``1,024 / 0.8888 ns = 1,152.1 Gb/s``, and with a marker every 4,096 cycles
  the rate is ``1,152.1 x 4,095 / 4,096 = 1,151.8 Gb/s``, 0.16% above the
  specification's goal of 1,150 Gb/s. The goal needs 0.99816 flits per cycle,
  so only about 6.5 further cycles in 4,096 may be lost.

The ``workload`` run spreads packets of 7 to 63 sectors, in multiples of
seven, over all eight channels. Its mean length of 35 sectors gives 0.2
packets per cycle, or some 17 descriptors in flight across eight channels
against 64, and the slot wait stays within the 44 cycles left. Its measuring
window starts after lock and counts all cycles.

The descriptor queue depth moves the demux size more than anything else.
Depths of 6 to 12 are accepted, and it is 6, the depth that brings the demux
nearest its planned cell count (run R-001).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 38

   * - Use
     - Macro (size, um)
     - Count
     - Organisation
   * - inter-sublink deskew FIFO
     - ``fakeregfile_64x64`` (8.36 x 28.0)
     - 4 per sublink, 16 in all
     - one macro per lane, 64 entries
   * - packet buffer
     - ``fakeregfile_128x64`` (8.36 x 33.6)
     - 14
     - 7 banks of two macros (bits 63:0 and 127:64), 128 slots

Both macros are 1R1W with separate ``rclk`` and ``wclk``, both tied to
core_clk, and a synchronous read. ``wmask_in`` is tied high. Their only
Liberty view is typical (218 ps clock to data, 50 ps setup and 50 ps hold at
each input). They carry the 10% derate for a typical-only view, and any
figure that rests on them is an estimate, in particular the read data
paths at E8 and in the demux and the hold repair around the macros.

With the derate the hold is 55 ps, which exceeds a flop's clock to output at
FF. Each macro input is therefore driven from a register beside the macro,
with one delay cell per input, and these cells are counted in the area. That
is 78 inputs on a 64x64 macro and 80 on a 128x64 macro, or 312 delay cells per
sublink and 1,120 in the demux (2,368 in the block).

The kit has no GDS and no usable simulation model for the macros. The
project's behavioural model has the LEF's pins, and DRC and LVS treat the
macros as black boxes. All pins sit on the left edge on M4, and M1 to M4 are
blocked over the macro.

A read and a write of one address in one cycle never happen in func mode.
The FIFO reads an entry at least two cycles after its write, a write into a
full FIFO is dropped, and a buffer slot is written only after it returns to
the free list. The macro wrappers assert this in func mode. In shift the
chains load arbitrary enables and addresses, and the wrappers also hold
both macro enables low while ``scan_en`` is high.

Register ring
-------------

The ring node sits at the west end of the band, on ring_clk. Every word
passes an input register and an output register, so it leaves two ring_clk
cycles after it arrived. The input register also frames the words. The first
valid word after the node's reset or after an idle cycle is a command word,
and a valid word in the cycle after a command word is its data word. A
command word leaves with its node field one less, modulo 128, whatever
happens to its frame. While the data word is in the input register its
command word is in the output register, already lowered, and the frame is
served when that word shows node 127, which means it arrived with node 0. A
served read then loads the register's value into the output register in
place of the data word, and a served write takes the data word into the
register.

The decrement is release 2.1's change. Up to release 2.0 the node passed
command words unchanged and served node 0, so every port on a shared ring
served the same frames. With the decrement the ``k``-th port along the ring
serves node ``k``, and the twelve instances of the block stay alike, with no
new port and no strap. Release 2.1 made it in metal on release 2.0's tops
with the top's spare gates ("Unity-RXL integration notes", section "ECO
history"). The RTL has carried it since, so a layout from the RTL builds it
from ordinary cells and leaves every spare group free. The addressing rule,
its example, the controller's idle cycle after a ring reset and what a port
reset alone loses are given in "Unity-RXL interface", section "Register
ring".

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Clock
     - Pin
     - Period
     - Clocks
   * - core_clk
     - south
     - 0.8888 ns in func, 10 ns in shift
     - everything but the ring
   * - ring_clk
     - west
     - 10 ns, asynchronous to core_clk
     - the register ring and its side of the crossings

Only the top has both clocks. The two domains meet only in the
configuration pull and the counter snapshot. A crossing either goes through
the two-stage synchronizer wrapper or is a held bus whose request or
acknowledge is synchronized.

Configuration pull
  At each link training, including the one after a core reset, the core
  raises a request. The ring copies its register values into a held copy and
  raises the acknowledge, and the core takes the held values when the
  synchronized acknowledge arrives. The core takes the lane maps, grants and
  timeout only then. A ring in reset does not answer, and a pull waits until
  the ring is out of reset.

Counter snapshot
  The error counters count in the core. A like four-phase handshake, which
  runs all the time, loads them into a held snapshot at one core_clk edge of
  each round, and the ring copies that snapshot into its counter registers.
  A read returns the count at that edge, never a later one. The edges and
  their bounds are given in "Unity-RXL interface", section "Counter reads".

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously at
the pin and released through a synchronizer in their domain. All
functional flops use a synchronous reset, because ASAP7's scan flops have
none. The reset synchronizers are the only flops outside the scan chains.
The top gives each partition a reset synchronizer of its own, placed
beside it, which asserts as soon as ``core_rst_n`` falls and releases on a
``core_clk`` edge. The partition registers that reset once more at its
boundary and resets its flops from the registered copy. Its register file
wrappers rest their read-and-write check while the reset port is low,
because before the reset reaches them the flops hold no defined value.

Core reset alone
  Link state, the FIFOs, the packet buffer, the descriptor queues, the switch
  credits, the error counters and the expected sequence number are cleared.
  The ring keeps its registers and sees nothing. After release the core
  trains the link again, starting with a configuration pull, and takes the
  ring's current values. Sequence numbers and credit totals start again from
  their reset values. The transmit layer, which sees ``tx_ready`` low, must
  therefore restart the link with the far end.

Ring reset alone
  The registers return to their defaults, and ``ring_out_valid`` is low
  while the reset lasts.
  The core sees no event and keeps running on the values it pulled last. It
  takes the defaults (or anything written since) only at its next link
  training. Once the link is aligned, a write after the ring reset starts
  that training, so a realignment that takes the defaults in between is
  undone as soon as the controller writes its values again.

Both together
  The core comes out of reset and raises its pull. If the ring is still in
  reset the pull waits, and training starts once the ring answers with its
  defaults.

No port accepts a transfer while the logic behind it is in reset. The switch
and the transmit layer see this on ``sw_ready`` and ``tx_ready``, which fall
as soon as ``core_rst_n`` is asserted and rise once the demux partition's
reset has ended. The demux's reset port is released from the register that
raises ``sw_ready``, a cycle ahead of it, so the demux counts a credit
exactly in the cycles of ``sw_ready``. The switch drops an open packet when ``sw_ready`` falls and
returns its full credit count when it rises, and the demux's switch credit
counters reset to zero. No credit is then counted twice or lost. The exact
cycles are in "Unity-RXL interface", section "Resets".

There are two modes. In func, ``scan_en`` is 0 and core_clk runs at
1.125 GHz. In shift, ``scan_en`` is 1 and both clocks run at 100 MHz, with
all ports held to 4 ns. A capture cycle at 100 MHz needs no separate mode,
because func timing is tighter for setup and hold does not depend on the
period. Each timing exception is scoped to the mode whose held control
values justify it, and carries its reason in the constraints, as the
reference document "A violation removed by a false path must keep its
exclusion reason" (written in Korean) explains in its section "Tying the
exclusion reason to its mode". We state a held value by case analysis on
``scan_en`` rather than by a false path. In func it is held at the port. In
shift it is held at each of its loads behind the port's buffers, but not at
the clock gates' SE pins: held there, it makes the condition of the gate's
conditional falling arc true, OpenSTA then drops the gate's only arc with a
rising edge, and no register behind a gate would have a shift check. The
gates are open in shift either way. The layouts of releases 1.0 and 1.1
were built with the port held (``constraints/release_1_0``), which the
router's timer reads without that loss. Setup between the two clocks is
not cut. Paths between them carry a maximum delay of one core_clk period,
ignoring clock latency, because a path between clocks must keep a bounded
delay. Only their hold check is removed, since an asynchronous capture has
no defined hold edge.

Scan
----

Scan is full. SDFH scan flops are swapped in after the floorplan and
stitched by location after the first global placement, with one clock domain
per chain and at most about 1,000 flops a chain. Clock gates are ASAP7
integrated clock gating cells behind the clock gate wrapper, with SE on
``scan_en``. Each partition declares ``scan_en``, ``scan_in`` and
``scan_out`` in its RTL, and each chain reaches a pair of top-level pins on
the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Level
     - Chains
     - Top-level chains
   * - ``rxl_top`` (own flops)
     - 2
     - 0 (core_clk), 1 (ring_clk)
   * - ``rxl_sublink``, instance ``k``
     - 4
     - ``4k+2`` to ``4k+5``
   * - ``rxl_demux``
     - 8
     - 18 to 25
   * - top pins
     - 26
     - ``scan_in[25:0]``, ``scan_out[25:0]``

The chain count per level follows from the flop count at about 1,000 flops a
chain and is to be checked against the first scan-inserted netlists. A scan
shift simulation loads and unloads all 26 chains.

Spare cells
-----------

Every level carries groups of spare cells, so that a late fix can be made in
the metal layers alone once the base layers are frozen. A group is ten kit
cells side by side in one row: one or two spare flops, seven or eight gates
and two tie cells. Every gate input and each flop's D pin is tied to the
group's one tie-low cell, and the gate outputs are left open. The tie-high
cell is there as a constant 1 for a fix. A fix disconnects the tie at the
gate inputs it needs and wires them and the output to the logic.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - Level
     - Groups
     - One group
     - Read from the level's netlist
   * - ``rxl_sublink``
     - 16
     - flop (core_clk), 2 XOR2x2, AO22x1, NAND2x1, NOR2x1, INVx1, BUFx2,
       TIELOx1, TIEHIx1
     - CRC trees (536 XOR2 and XNOR2) and slice selects (AO32, OA22, OA331)
   * - ``rxl_demux``
     - 38
     - flop (core_clk), XOR2x2, AO22x1, AO221x1, NAND2x1, NOR2x1, INVx1,
       BUFx2, TIELOx1, TIEHIx1
     - wide selects (AO332, AO221, OA332) and AND/OR control
   * - ``rxl_top``
     - 9
     - flop (core_clk), flop (ring_clk), XOR2x2, AO22x1, NAND2x1, NOR2x1,
       INVx1, BUFx2, TIELOx1, TIEHIx1
     - CRC combine and check (285 XOR2 and XNOR2) in core_clk, the ring's
       registers in ring_clk

The groups are instantiated in the RTL as kit cells (``rxl_spare_group``,
instances ``g_spare[N].u_group``), with the keep attribute so that synthesis
leaves them as written. Revision B reads revision A's stitched netlists and
signs them off with their logic frozen, so spares added by layout in one
revision would be new logic in the other. In the RTL they are in the one
netlist that both revisions share, and the equivalence and RTL checks see each
spare flop as a register on both sides, paired by name with its kit cell in
the RTL. Spares created in revision A's stitch stage would be registers of the
netlist alone.

Each spare flop is written in the RTL as the kit's plain flop
``DFFHQNx1_ASAP7_75t_R``, clocked by its domain's clock pin ahead of every
clock gate. The layout then treats it like any other register. The scan swap
turns it into ``SDFHx1_ASAP7_75t_R``, the levels' own scan flop, with SE on
``scan_en``, the stitch puts it on one of its domain's chains by location, and
the clock tree builder balances it with the other sinks of the ungated tree.
So only D is tied, a metal-only fix adds no clock-tree sink, and full scan
stays whole. The spare flops are 16 of the sublink's 2,835 core_clk
registers, 38 of the demux's 6,629, and 9 of each of the top's two domains,
one sink each on the tree. The kit's scan flops have no reset pin, and the
functional registers use a synchronous reset, so a used spare gets its reset
in metal from a spare gate in front of D, as synthesis builds it for the RTL
(D is the data ANDed with ``reset_n``, or with ``core_reset_n`` or
``ring_reset_n`` at the top, from the group's NAND2 and INV).

The number of groups comes from each level's utilisation window. The
sublink placed at 55.88% in release 1.2 and may go to 57%, which leaves about
63 um2, and revision B's demux may go from 48.17% to 49%, about 150 um2. One
group takes 1.20 um2 in the sublink and 1.18 um2 in the demux, ties included.
About 1% of the cells then fits every window: 160 of the sublink's 16,250
routed cells (19.1 um2, a third of a point) and 380 of the demux's 38,289
(44.9 um2, a quarter of a point). The top has no window and takes 90 cells,
1% of its 9,075.

The groups stand on a regular grid over each revision's rows, placed and
fixed after the power grid and before global placement, so that placement,
the clock tree and routing work round them. The grid is the coarsest square
one with at least as many cells as groups that hold a free spot, clear of
macros, halos and taps, and each group takes the free spot nearest its cell's
centre. Where more cells than groups hold one, an even choice of them in
raster order is taken. At the top the grid covers the channel band alone,
because the top's own registers lie there and at its east end, so the groups
stand in one row along the band. Each revision places the same instances on
its own grid, so the narrower demux and top of revision B get their own
pattern.

A fix that routes out to a spare gate and back adds the gate and twice the
distance of wire. An x1 gate at SS drives about 6.4 ps/fF and a signal wire
holds 0.173 fF/um, so the detour costs about 2.2 ps for each um of reach, on
top of some 15 ps in the gate and 10 ps of wire resistance at 30 um. With a
tenth of the period (89 ps) for a fix, a spare gate may lie 30 um from the
register it serves, at every level. A used spare flop starts and ends paths
of its own, each with the period less the flop's setup and clock-to-output,
and only the gate in front of its D adds to the path that feeds it, so a
spare flop may lie 40 um away (about 120 ps of detour and gate). The reach
is measured from every register of the level's own logic to the nearest
spare group and to the nearest spare flop (``make spare-reach``).

Levels, ports and budgets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 10 12 12 14

   * - Level
     - Instances
     - Cells (estimate)
     - Macros
     - Utilization
     - Layers
     - Static IR share
   * - ``rxl_sublink``
     - ``u_sublink0`` to ``u_sublink3``
     - 18,000 (14,900 placed)
     - 4
     - 56%
     - M1 to M6
     - 1.0%
   * - ``rxl_demux``
     - ``u_demux``
     - 24,000 (31,100 placed)
     - 14
     - 45% (A), 48% (B)
     - M1 to M6
     - 1.0%
   * - ``rxl_top``
     - block
     - 12,000 own (5,900 placed)
     - 30 in its partitions
     - set by the partitions
     - M1 to M7
     - 2.0%

The four sublinks are one RTL module with no parameter override and one GDS.
SLVT cells are at most 32% of the cells at each level. The partitions pad
hold with SLVT buffers, because their band inputs have some 20 ps between
setup and hold at SS. The top pads with RVT buffers, because most of its
padding sits on PHY inputs into the sublinks, which have setup to spare.
The descriptor depth
is 6, the smallest accepted value (6 to 12). At depth 6 the routed levels
already hold some 110,000 cells against the stated total of about 108,000,
and the demux's die-area ceiling leaves no room for a deeper queue.

The outlines are derived from the sizes measured at RTL freeze. Utilisation
is counted at placement, as the placed cells, taps and register files over
the core, with no fill or decap. The clock tree, hold buffers and repair add
some 3 to 4 points after placement. Cell counts grow between placement and
routing by the tree, the hold buffers and the ECO, so the routed count is
not the one to size an outline from.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - Level
     - Estimate (cells)
     - Placed at RTL freeze
     - Routed at RTL freeze
     - Placed area (um2)
   * - ``rxl_sublink``
     - 18,000
     - 14,900 (run R-008)
     - 16,052 (run R-008)
     - 3,160
   * - ``rxl_demux``
     - 24,000
     - 31,100 (run R-009)
     - 37,335 (run R-009)
     - 8,820
   * - ``rxl_top`` (own)
     - 12,000
     - 5,893 (run R-015)
     - 8,499 (run R-010)
     - 941

The demux is larger than planned. Its seven banks keep three 128-bit data
stages, because a flit's slot can only be chosen once the previous flit's
accept is known, and its eight queues each take up to seven writes a cycle.
Its outline therefore grows in height, while the sublink row keeps the
block's width.

The ports of all three levels are listed in "Unity-RXL interface". The top's
port budgets are the specification's, given as the delay outside the block
in func. What is left inside follows from the period and the 27 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - Edge
     - Ports
     - Outside
     - Left inside
   * - south
     - ``phy_data``, ``phy_valid``
     - 360 ps
     - 888.8 - 360 - 27 = 502 ps
   * - north
     - ``sw_*`` outputs, ``sw_credit``
     - 440 ps
     - 888.8 - 440 - 27 = 422 ps
   * - east
     - ``tx_*`` both ways
     - 400 ps
     - 888.8 - 400 - 27 = 462 ps
   * - west
     - ring ports (func), all ports (shift)
     - 4 ns
     -

Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output loads 5 fF.

A partition port is registered on both sides of the boundary. An output
leaves its register within 150 ps of the clock, and an input reaches its
register within 150 ps of the pin. Between two partitions the top therefore
has ``888.8 - 2 x 150 - 27 = 562`` ps, of which the 5% derate and the skew
between partition clock pins take some 60 ps, leaving about 500 ps pin to pin.
For hold, an input of the demux changes no sooner than 20 ps after its clock
at FF, because the fastest register that can drive it (an SLVT scan flop
with its output inverter) takes 24 ps there with the early derate. The demux
is closed against that minimum, and the top's flat timing holds every band
path into the demux to it. The demux's timing view leaves that minimum out,
and a sublink may be clocked before the demux, so the top's ECO counts the
earliest arrival at each band input from the clock at the demux's clock pin
plus the mean arrival inside the demux, which the demux's fast view session
writes, and pads every input under 20 ps plus a 2 ps margin with a hold
buffer in front of its pin.

The demux's north outputs go to the block's own ``sw_*`` ports 6 um away.
The demux is closed against 480 ps outside it and the block against 440 ps,
which leaves the top 40 ps for its port buffer and that wire. A weak driver
deep in the demux with a slow edge at its pin does not fit that, so the
demux's flow holds every output to a transition of 60 ps at its pin at SS
from the clock tree on. The limit stands in the flow's settings and not in
the demux's constraints, since it is a share of the top's budget rather
than a limit of the demux's own.
The tightest such path is the release. A sublink's flag and read-enable pins
sit 30.5 to 39.5 um from its west edge, so its longest wire runs from
``u_sublink0``'s flags to the band's centre and out to ``u_sublink3``'s read
enable, about 260 um, or some 280 ps of buffered wire and gates at SS
(estimate), against some 460 ps left after setup. Flat timing measures it.

Floorplan, revision A
---------------------

Data flows from south to north. The PHY enters the four sublinks from below,
their slices rise into the top band, and the demux above them drives the
switch bus on the north edge. Sector ``i`` comes from sublink ``i/2`` and bank
``i`` sits above it. The write path is vertical, and only the crossbar runs
along the block.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Object
     - Size (um)
     - Lower left (um)
   * - block
     - 330 x 171.69
     - 0, 0
   * - ``u_sublink0`` to ``u_sublink3``
     - 70 x 82.35
     - x = 6, 81.984, 158.016, 234, y = 6
   * - top band
     - 330 x 12 (A), 316.8 x 12 (B)
     - y = 88.35
   * - ``u_demux``, revision A
     - 306 x 65.34
     - 6, 100.35
   * - ``u_demux``, revision B
     - 285 x 65.34
     - 6, 100.35
   * - strip given up in revision B
     - 13.2 x 171.69
     - x = 316.8

The height adds up as 6 + 82.35 + 12 + 65.34 + 6 = 171.69 um, and the width
as 6 + 4 x 70 + 3 x 6 = 304 um for the sublink row plus 26 um at the east end
for the transmit-layer logic. The block's area is 56,658 um2 (54,392 um2 in
revision B). Sublinks 1 and 2 stand 16 nm off x = 82 and 158, so that every
partition's M5 pins fall on the top's 48 nm M5 tracks. The block's own height
is not a whole number of rows, because its rows are cut by the partitions and
none runs the full height.

Each partition's outline is sized from its placed area at its utilisation
target. A row is 0.27 um high, and the core keeps two rows clear at the north
and south edges, so that the vias of the outer rails stay clear of the M5
pins there, and 0.216 um at the east and west edges. A partition's die
height is a whole number of rows.

Sublink partition
  It places 3,160 um2 of cells, taps and register files (four macros of
  8.36 x 28.0 = 234 um2, or 936 um2). At 56% that needs a core of
  5,643 um2, which at a core width of 69.57 um is 81.1 um, rounded up to
  301 rows (81.27 um). With the four edge rows the die is 305 rows high, or
  70 x 82.35 um (5,765 um2, 55.9% at placement). The largest outline under the
  sublink's die-area ceiling of 5,820 um2 is 307 rows (82.89 um), which would
  hold at most 3,187 um2 at 56%, so the sublink has under 1% of area in hand.
  The lane lock of release 2.2 took it to 60.99%. Since release 2.3 the
  sublink is synthesised with the kit's xp cell sizes, which the other
  levels leave barred, and its pass-through registers hold every other stage
  as a complement, because the kit's flops have only an inverting output.
  It places 3,201 um2, or 56.63%.
  The register files stand in two columns at the west and east edges, with
  their tops 0.07 um under the core's north edge. The west column is placed
  in R180 and the east column in MX, so that both pin edges face the logic
  between them.

Demux partition
  It places 8,820 um2 of cells, taps and fourteen register files of
  8.36 x 33.6 = 281 um2 (3,933 um2). At 45% that needs a core of 19,600 um2,
  which at a core width of 305.57 um is 64.1 um, rounded up to 238 rows
  (64.26 um). With the four edge rows the die is 306 x 65.34 um (19,994 um2,
  44.9% at placement), under the ceiling of 20,200 um2, which would allow at
  most 8,910 um2 at 45%. In revision B the same core height at 284.57 um wide
  gives 48.2%, within a point of the 48% target.

The demux places its fourteen macros in one row along its south edge, each
bank's two macros side by side with their pin edges facing the bank's logic.
The crossbar runs along the row, so the floorplan counts the free M4 and M6
tracks on a vertical cut through a bank's macro. At 65.34 um high the cut at
x = 115.18 um has 453 free tracks over the macro and 1,087 in the 31.7 um
clear of it, 1,540 in all, against 896 crossbar wires and about 200 others,
or some 1,096. The floorplan stage fails when the count falls under that
need. The first global route of the demux confirms it.

The channels between sublinks are 6 um and the band is 12 um, both within the
specification's 12 um limit for plain channels. The band holds the release,
CRC combine and sequence check at its centre and the ring at its west end.
The transmit-layer logic and the E11 registers sit at the east end, beside
``u_sublink3`` and the demux, and move west with the edge in revision B.

The top's own cells took 1,028 um2 on the first outline (run R-010), against
an estimate of 2,000 um2. Counting the band and the two east regions, and
leaving the 6 um channels and edges to routing, buffers and the clock trunk,
the top has

* revision A: ``330 x 12 + 26 x 82.89 + 18 x 65.34 = 7,291`` um2, about 14%
  used,
* revision B: ``316.8 x 12 + 12.8 x 82.89 + 25.8 x 65.34 = 6,548`` um2, about
  16% used.

The sublink row, not the top's logic, sets the block's width, which is why
the top runs this low.

Partition pins face the data. The PHY pins sit on a sublink's south edge
under their block pins, slice and flag pins on its north edge, demux write
pins on its south edge above the banks, and switch pins on its north edge.
The north pins lie within x = 6 to 291, which both demux outlines span.

Power grid and IR drop
----------------------

Each partition has M1 and M2 rails and M5 and M6 straps, and its supply pins
are the M6 straps. The top adds M7 straps over the whole block, joined to the
partitions' M6 straps, and a grid of its own in its regions. Signals use M2 to
M6 in the partitions and M2 to M7 at the top, and only M7 crosses a partition.

The specification allows a static drop of 3% per rail, counted against the
0.7 V supply at the workload's power. Because the drop at
the top and the drop inside a partition add on any path to a partition's
cells, the limit is shared out as 1.0% inside each partition and 2.0% at the
top. The macros count 3 mW each (64x64) and 4 mW each (128x64), which is
12 mW per sublink, 56 mW in the demux and 104 mW in the block.

The halos around the demux's register files cut some rows short between two
M5 straps, and those rows were fed from one side only (1.44% at the first
sign-off run). Wherever a row runs on for more than half the strap pitch
past its last strap towards a halo, the grid adds a strap pair there, which
brought the demux to 0.70% on its first outline (run R-009).

The straps of both partitions are 5.4 um apart on M5 and M6. On its first
outline (70 x 92.6 um) the sublink's rows east of its west column ran 4 um
from the halo to their first strap, where its worst drop sat (0.87%, run
R-008). Its present outline holds the same cells in 11% less core, so the
same rule now adds a strap pair beside each column there too. The grid
analysis at placement, with estimated activity, reads the same worst drop
on both outlines (run R-015).

Only the M7 straps west of x = 316.8 are the block's supply pins, at the same
offset and pitch in both revisions. They stand every 8.1 um, because the
demux draws up to 41 mA along each of its lowest M6 straps, and at 16.2 um the
M6 spans between the top's vias dropped some 16 mV (2.3%) on the first
outline. At 8.1 um they drop about 7 mV (run R-010). No supply pin is then lost with the
strip.

The sign-off analysis draws a partition's whole current at three nodes of
each of its M6 straps, both ends and the middle, 3 to 11 mA a node for the
demux. On the uniform straps those nodes lay up to 5 um of M6 (1.32 ohm/um)
from an M7 strap behind 6 V6 cuts, and dropped 28 mV (4%). The top's grid
therefore puts an M7 strap of each net on or beside each of the demux's nodes,
from the demux's halo to the north edge (VDD on the node and VSS either
side in the middle, a narrow VDD strap flush with each edge and VSS beside
it), and every V6 array on a partition's straps holds 21 cuts at a 0.08 um
pitch. Release 1.2 added them by an ECO stage on its routed tops, where the
worst node was then 8.2 mV (1.17%), in the second sublink, and the demux's
nodes stayed under 6 mV (runs R-032 and R-033). From release 2.0 the power
grid of the floorplan builds them, finding the demux's straps in each
revision. These straps follow each revision's demux, so they are the only
supply pins that differ between the revisions.

Clock trees
-----------

core_clk enters at the south edge in the channel between ``u_sublink1`` and
``u_sublink2`` (x = 152 to 158). The top's tree runs a trunk up that channel
into the band and balances the four sublink clock pins and the demux clock
pin against each other and against the top's registers, allowing for
the insertion delay that each partition's timing view reports. The demux pin
must be in that balance because the north port registers and the
sublink-to-demux boundary registers sit in the demux, where an early or late
clock would cost hold at FF or setup at SS. ring_clk has a small tree at the
band's west end.

Flat timing across the levels, by a script of the project, confirms the
release, check and sublink-to-demux paths at SS for setup and at FF for hold.

Revision B
----------

Revision B gives up a strip of 4% of the block's width (0.04 x 330 =
13.2 um) along the east edge, for the transmit layer's deeper replay buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision B
   * - RTL
     - frozen
   * - scan-inserted netlists
     - frozen, read from revision A, no flop swap and no stitch
   * - sublink partitions
     - frozen, same GDS and same positions
   * - demux partition
     - re-placed and rerouted at 285 x 65.34 um, 48%
   * - top
     - re-placed and rerouted, east edge at x = 316.8
   * - north, south and west pins
     - same coordinates
   * - east pins
     - move with the edge by 13.2 um, same order
   * - supply pins
     - same M7 straps, west of x = 316.8

Revision A writes each level's netlist after the scan stitch, and revision B
reads that netlist. Re-stitching by location in the new outline would change
the frozen netlists in a way that an equivalence check with ``scan_en`` at 0
does not see. The demux chains keep their revision A order, and some scan
wires run longer in revision B, which costs nothing at 100 MHz. Revision B's
netlists are compared with revision A's scan-inserted netlists, in the way
that the reference document "Lessons from a third-year engineer's project,
part 1: a first functional ECO" (written in Korean) describes in its section
5 on verification by equivalence check and re-simulation, and its chains are
compared with revision A's.

Revision A keeps the north, south and west pins and the sublinks clear of the
strip. A pin comparison between the revisions covers signal and supply pins
and must show no pin moved off the east edge, and the sublink GDS must be
identical in both.

Verification
------------

The self-checking testbench (``rxl_tb``) selects a run with ``+test=NAME``.
The runs that carry figures or limits of this document are listed here. The
runs that close each review finding are named in "Unity-RXL design review".

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Pass criterion
   * - ``workload``
     - ``FIGURE rx_gbps`` at least 1,150. The figure is 1,024 bits times the
       accepted data flits over the window's time at 0.8888 ns a cycle. The
       window starts after lock and counts every cycle, and markers come no
       closer than every 4,096 cycles.
   * - ``replay_latency``
     - ``FIGURE replay_latency_cycles`` at most 14, the worst over its
       injected errors at zero sublink skew. This run alone prints it.
   * - ``short_packets``
     - one- and two-sector packets at full rate lose nothing with the wrapper
       assertions on, and one channel of seven-sector packets runs at
       ``DESC_DEPTH / (64 + r)`` packets per cycle within 5%, where ``r`` is
       the receive part of the loop
   * - ``credits``
     - receive part of the credit loop ``r`` at most 20 cycles
   * - ``seq_errors``, also the last phase of ``replay``
     - ``SEQ_ERRORS`` reads 0 after a CRC error followed by five data flits in
       flight, and 1 after a lost flit followed by four
   * - ``ring``, its last phase
     - a bad flit counted during a ring reset, at least 20 ns after the
       reset's first ``ring_clk`` edge, is not in ``CRC_ERRORS`` as read with
       the data word at the eighth ``ring_clk`` edge after the release, and
       is in it 12 ring cycles later

Power is taken at three loads, over a window that each of three runs prints
as ``FIGURE NAME_window_start_ns``, ``NAME_window_end_ns`` and
``NAME_window_cycles``. The times are those of the window's first and last
``core_clk`` rising edges in simulation. ``workload`` frames its traffic phase
as it reaches the pins, ``light_load`` frames 8,192 cycles in which a quarter
of the flit slots carry data, and ``idle_link`` frames 4,096 cycles of a
trained link on which the far end sends nothing. The idle run follows the
idle link of "Unity-RXL interface", section "Alignment marker", with
``phy_valid`` low and ``phy_data`` still, the least activity that the pins
allow. These runs judge the block at
its ports alone, so they stay valid when clock gating is added inside it.

The simulator targets (``make sim``, ``make sim-poppy``) also check the held
words of both crossings in every run. A word may not change while its
handshake is up, nor from the edge at which the synchronizer's first stage
takes the qualifying signal up to the copy. These checks are bound into the
RTL's modules, so the sign-off command's bench, which may not reach inside
the design, and every gate-level run go without them. The last phase of
``ring`` checks at the ports that a read returns the count at the snapshot
edge. The sign-off command's bench runs it as well, and fails where the
snapshot follows the counts while a ring reset holds the request up.

What the protocol models found, and what had to be decided to write them, is
in "Protocol model check". ``make model`` runs them.
