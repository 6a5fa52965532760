R-038 Ring ECO of release 2.1: positional addressing on the top's spare gates
==============================================================================

The GPU places the block twelve times and chains the register ring from port
to port. Up to release 2.0 every block served node 0 and passed other frames
unchanged, so on one ring every port served the same frames: a write at node
0 set all twelve lane maps, a read returned the last port's value, and nodes
1 to 127 reached no port. From release 2.1 a block serves a frame whose
command word arrives with node 0, and every command word leaves with its node
field one less, so the ``k``-th port along the ring serves node ``k``
("Unity-RXL interface", section "Register ring").

Release 2.0's base layers are taken as taped out, so the change is made in
metal on each revision's routed top, with the top's spare cells alone. The
RTL, bench, model and vectors stay as release 2.0 has them. The change is
``eco/ring_address_rtl.patch`` and ``eco/ring_address_bench.patch``, which
``make eco-copy`` applies to a copy in ``build/eco``.

RTL change
----------

In ``rxl_ring.sv`` the output register takes ``word_forward`` in place of
``word``: the word with its node field decremented when the input register
holds a command word (``word_valid && !word_is_data``). The frame compare
reads the command word on ``ring_out``, which has already left with one
less, so it now looks for node 127. No register is added, and synthesis of
the patched copy keeps all 960 registers and clock gates under release
2.0's names (``make eco-synth``).

Mapping on the spare gates
--------------------------

In the netlist the two changes are:

* Each node bit ``k`` (``ring_out_data[8+k]``) needs its input inverted when
  a borrow reaches it, that is when the word is a command word and node bits
  0 to ``k-1`` are 0. A borrow chain makes the seven borrows, and an XOR or
  an AO22 per bit makes the new input. The AO22 selects the word flop's own
  QN, which equals the inverted bit whenever the borrow is high, since the
  output register then takes the word.
* The compare is an AND5 over the output flops' QN of bits 0 to 3 and an
  OR4 over the port nets of bits 4 to 6. Each of its seven inputs moves to
  the other polarity of the same flop, which makes it compare with 127. No
  gate is needed for this.

The ring's registers sit at the band's west end (x of 0.3 to 3.4 um), and
the top's spare groups lie along the band every 36.7 um (A) or 35.2 um (B).
The 20 gates come from groups 0 to 3, whose XOR, AO22, NAND2, NOR2 and
inverter are all used, and the mapping keeps the chain's order roughly
eastward. The first trial read the flops' QN and one OAI21 output directly
in group 3, 125 um away: slew at the slow corner reached 398 ps against
the 320 ps limit on ``word[13]``'s QN and 338 ps on the OAI21's net. The
three buffers of groups 0 to 2 now repeat those nets, and no pin misses a
limit. Every other input of a used gate stays on its group's TIELO.

====================================  =====  ==========  ======================================================
new net                               group  cell        inputs
====================================  =====  ==========  ======================================================
``ring_eco_command_n``                0      NAND2x1     ring_out_valid's D (word_valid and ring reset), word_is_data's QN
``ring_eco_command``                  0      NOR2x1      command_n, TIELO
``ring_eco_word_node0``               0      INVx1       word[8] QN
``ring_eco_new_node0``                0      AO22x1      old input of ring_out_data[8], command_n; word[8] QN, command
``ring_eco_new_node3``                0      XOR2x2      old input of ring_out_data[11], borrow3
``ring_eco_next_node6_repeated``      0      BUFx2       old input of ring_out_data[14]
``ring_eco_borrow1``                  1      NOR2x1      command_n, word_node0
``ring_eco_borrow2_n``                1      NAND2x1     borrow1, word[9] QN
``ring_eco_word_node2``               1      INVx1       word[10] QN
``ring_eco_new_node1``                1      XOR2x2      old input of ring_out_data[9], borrow1
``ring_eco_new_node2``                1      AO22x1      old input of ring_out_data[10], borrow2_n; word[10] QN, borrow2
``ring_eco_word_node_n5_repeated``    1      BUFx2       word[13] QN
``ring_eco_borrow2``                  2      INVx1       borrow2_n
``ring_eco_borrow3``                  2      NOR2x1      borrow2_n, word_node2
``ring_eco_borrow4_n``                2      NAND2x1     borrow3, word[11] QN
``ring_eco_new_node4``                2      AO22x1      old input of ring_out_data[12], borrow4_n; word[12] QN, borrow4
``ring_eco_new_node5``                2      XOR2x2      old input of ring_out_data[13], borrow5
``ring_eco_word_node_n4_repeated``    2      BUFx2       word[12] QN
``ring_eco_borrow4``                  3      INVx1       borrow4_n
``ring_eco_borrow5``                  3      AO22x1      borrow4, word_node_n4_repeated; TIELO, TIELO
``ring_eco_borrow6_n``                3      NAND2x1     borrow5, word_node_n5_repeated
``ring_eco_borrow6``                  3      NOR2x1      borrow6_n, TIELO
``ring_eco_new_node6``                3      XOR2x2      next_node6_repeated, borrow6
====================================  =====  ==========  ======================================================

The spares are ``g_spare[G].u_group.CELL`` with CELL ``u_nand2``,
``u_nor2``, ``u_inv``, ``u_ao22``, ``g_xor[0].u_xor`` or ``u_buf``, the
same instances in both revisions. Nets cut: the D pin of each of
``u_ring.ring_out_data[8]`` to ``[14]`` leaves its old net, which keeps its
driver and now feeds the gate that makes the new input. Nets made: the 23
above. The 23 nets that synthesis gave the spare outputs had no load and are
removed. The truth of the mapping was checked before layout over every
command and data word with a small script, and after layout by the proofs
below.

Trials of the stage
-------------------

``make ring-eco REV=a`` and ``REV=b`` run ``flow/8_ring_eco.tcl`` on each
revision's ``7_fill.odb`` of release 2.0 into ``build/rxl_top/rev_REV/ring``.
The stage fails on a spare that is not free, a slew, load or fanout miss,
or a wiring fault.

======================================  ===========  ===========
figure, from the stage's report         revision A   revision B
======================================  ===========  ===========
setup, func at SS (ps)                  +100.6       +99.0
hold, func at SS (ps)                   +32.5        +29.8
hold, func at FF (ps)                   +8.2         +8.6
worst slew on a new net (ps)            209.4        211.2
longest new net (um)                    130.0        124.7
node bits' inputs, worst setup (ps)     +7,722.1     +7,772.3
node bits' inputs, worst hold (ps)      +72.6        +74.4
nets rerouted (``make ring-eco-nets``)  56           57
======================================  ===========  ===========

The rerouted nets are the 23 new ones and the 33 whose pins changed: the
seven old inputs, seven word QNs, ``word_is_data``'s QN, ring_out_valid's
D, the 14 nets of the compare (seven QN, seven ports) and the TIELO nets of
groups 0 to 3. In revision B the router also pushed ``_01408_`` aside, a
sublink-to-demux net on M5 beside group 3, whose track a new wire took.
The changed layers are M2 to M7 and V1 to V6. M1 changes only as the pads
of new V1 vias at pins.

``checks/eco_nets.py`` compares the wiring of the start and final DEF and
fails on any rerouted or removed net that neither the stage's report nor the
list of pushed nets names. It was seen to fail on revision A's first report,
which did not yet name the removed output nets, on revision B without
``_01408_`` listed, and on revision A with ``_01408_`` listed where it was
not moved.

Sign-off trials
---------------

``signoff run signoff/rxl_top_ring.toml --only frozen`` passed in both
revisions with cells added, removed, resized and moved at 0, and
``nets_rerouted`` at 56 (A) and 57 (B). These set the goals. B's second
frozen check, ``signoff/rxl_top_ring_b_logic.toml``, passed 2 of 2 items.

A trial of every logic, layout, deck and timing check on revision A,
before the bench patch, passed equivalence with the patched synthesis, the
rtl check against the patched copy, frozen, structure, crossings, routing,
slack in both modes, electrical, clocks and port budgets. Power and IR
stopped, as they must, because the release 2.0 bench's workload rejected the
decremented node field (``ring command 0005 left as 17f05``).

Tests of the patch
------------------

``eco/ring_address_bench.patch`` makes the bench's ring master expect every
returned command word with its node one less, adds addressing phases at the
start of the ``ring`` run (nodes 0, 1, 2, 11, 126 and 127, reads and writes,
listed and unlisted addresses, lone command words, frames in the first cycle
after a ring reset, back-to-back frames through a core reset, and a ring
reset alone in mid-traffic followed by the controller's idle cycle), and a
ring of twelve ``rxl_ring`` nodes (``tb/rxl_ring_chain_tb.sv``). The
addressing phases also run alone as ``ring_address``, since design.json
already lists the twelve runs that the sign-off command allows. The
four-state reset check expects LANE_MAP0's command word back as node 127.

``make eco-frozen`` runs the new runs on release 2.0's RTL with the patched
bench. Each must fail, and only on the fault it is written for::

    FAILS ring_address on release 2.0's RTL, as it must: ERROR: cycle 130: ring command 0005 (node 0) left as 10005 two ring cycles later, expected 7f05 (node 127)
    FAILS rxl_ring_chain_tb on release 2.0's RTL, as it must: ERROR: ring cycle 39: write for node 0: ring end shows 18000 after edge 23, expected 1f400

In the ring of twelve on release 2.0's RTL a write for node 0 changed nodes
1 to 11 alike. The reset check on release 2.0's RTL with the patched bench
ended ``RESET FAIL``: ``command word 0000 did not come back as 7f00``.

The reset check's netlist form first failed on revision A's fixed top with
the final partition netlists, on 673 lines of ``scan_out`` unknown. With the
chains stitched, ``scan_out`` shows the last flop of each chain, and seven of
the demux's eight chains end in data flops that no reset sets. Until now the
check read synthesised netlists, where ``scan_out`` is tied low. The netlist
form now passes ``+stitched``, which leaves ``scan_out`` out, and every
control output is still checked.
