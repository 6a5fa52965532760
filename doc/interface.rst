Unity-RXL interface
===================

This document gives what can be seen at the pins and registers of every
level of Unity-RXL: rxl_top, and the two hardened partitions rxl_sublink and
rxl_demux that it places. It is written so that a testbench can be built from
it alone. All times are in core_clk cycles unless a ring_clk cycle is named.
Cycle numbers follow the pipeline edges E1 to E11 of the specification.

Flit format
-----------

A flit is 1,024 bits, ``f[1023:0]``. Sector ``i`` is ``f[128*i+127:128*i]``.
Sectors 0 to 6 carry packet sectors and sector 7 is the control sector. Slice
``k`` (``f[256*k+255:256*k]``) travels on sublink ``k``, and lane ``j`` of a
sublink carries bits ``64*j+63`` to ``64*j`` of its slice.

Control sector (bit ``c`` of the control sector is ``f[896+c]``):

============  =====  =====================================================
bits          name   meaning
============  =====  =====================================================
9:0           seq    sequence number of a data flit (ignored in a null flit)
19:10         ack    acknowledge running total of the far end
20            ackv   ack holds a value
27:21         hmask  bit i set: sector i starts a packet (a header sector)
34:28         vmask  bit i set: sector i holds a packet sector; zero in a null flit
43:35         scred  slot credits returned by the far end, running total mod 512
83:44         dcred  descriptor credits returned by the far end, channel v in
                     bits 44+5v+4 to 44+5v, running totals mod 32
95:84         --     reserved, sent as zero, ignored
127:96        crc    CRC-32 of the flit
============  =====  =====================================================

``hmask`` is a subset of ``vmask``. A flit with ``vmask == 0`` is a null flit.
The valid sectors of a flit are its packets' sectors in stream order. A packet
that is open at the end of a data flit continues in sector 0 of the next data
flit. Invalid sectors (``vmask`` bit clear) may only stand where no packet is
open, so a packet's sectors always occupy consecutive (slot, bank) positions
in the packet buffer. A flit that breaks this rule is a protocol error of the
far end. The receiver keeps its own accounting sound: an open packet ends at
an invalid sector or at a new header, and is sent with ``sw_eop`` on its
last stored sector. The contents of such a packet on the switch bus are then
undefined.

Header sector (the first sector of each packet):

=========  ======  ===========================================================
bits       name    meaning
=========  ======  ===========================================================
2:0        vc      virtual channel, 0 to 7
8:3        len     packet length in sectors, minus one (1 to 64 sectors)
127:9      --      carried to the switch unchanged
=========  ======  ===========================================================

CRC
^^^

The polynomial is IEEE 802.3's, ``G(x)`` with the value ``0x04C11DB7``. The
flit is read as a polynomial with ``f[0]`` first, so ``f[j]`` is the
coefficient of ``x^(1023-j)`` in ``F(x)``. The message is ``f[991:0]``, read
the same way as ``M(x)`` (``f[j]`` is the coefficient of ``x^(991-j)``). The
transmitter places

``C(x) = (M(x)*x^32 + J(x)*x^1024) mod G(x)``

in ``f[1023:992]``, so that ``f[992+t]`` is the coefficient of ``x^(31-t)``
of ``C``. ``J(x)`` has all 32 coefficients of ``x^31`` to ``x^0`` set, so
this is the remainder of the message with 32 ones placed ahead of it. Note
that a CRC register preset to all ones and fed at its top bit gives
``J(x)*x^992`` instead, and a different residue.

A flit is good exactly when ``F(x) mod G(x)`` equals the residue
``J(x)*x^1024 mod G(x) = 0x46A0EABC`` (bit ``t`` of the residue is the
coefficient of ``x^t``). Each sublink computes ``P_k = S_k(x) mod G(x)``,
where ``S_k`` is its slice read the same way (``f[256k+i]`` is the
coefficient of ``x^(255-i)``), and drives bit ``t`` of its ``crc`` port with
the coefficient of ``x^t``. The top forms
``P_0*x^768 + P_1*x^512 + P_2*x^256 + P_3 mod G(x)``, which equals
``F(x) mod G(x)``.

Alignment marker
^^^^^^^^^^^^^^^^

An alignment marker (AM) is the 64-bit block ``0x4B1E_D2C3_87A5_F069`` sent on
all sixteen lanes in the same block period. It carries no flit. The far end
never sends a slice whose four lanes all equal the AM pattern as data. It
sends markers at least 128 words apart at all times, so that the search of
step 4 below sees one marker group at a time. A realignment event can start
a training in any cycle, and the far end learns of it only from the replay
request, so the spacing cannot be relaxed once the link is aligned.

Each lane delivers one 64-bit word per cycle in which its sublink's
``phy_valid`` bit is high. Bit 0 of a word is the earliest on the wire. Blocks
are not aligned to words. A lane locked at offset ``o`` (0 to 63) outputs the
64 bits that start ``o`` bits before the start of the current word:
``{cur[63-o:0], prev[63:64-o]}`` (``cur`` for ``o = 0``), where ``prev`` is
the lane's previous valid word.

An idle link is a trained and aligned link whose far end has nothing to send.
The far end then holds ``phy_valid`` low on all four sublinks and sends no
marker, and the value on ``phy_data`` does not matter. The link stays
aligned, and data may start again in any cycle with the next word of each
lane. With a bit offset a block ends in the next word of its lane, and an
early lane's block waits up to three words for the late lanes. The last flit
before an idle period therefore reaches the check only after every lane has
delivered up to four more words, so the far end sends four null flits before
it holds ``phy_valid`` low. The bench's
``idle_link`` run holds ``phy_data`` at its last word, which is the least
activity the pins allow.

rxl_top ports
-------------

==================  ====  =====  ============  =================================================
port                dir   width  edge          use
==================  ====  =====  ============  =================================================
core_clk            in    1      south         core clock, 1.125 GHz in func
core_rst_n          in    1      south         core reset, active low, asynchronous assertion
phy_data            in    1024   south         16 lanes of 64 bits; sublink k on bits 256k+255:256k
phy_valid           in    4      south         bit k: sublink k's four lanes carry a word
sw_ready            out   1      north         core out of reset, switch port open
sw_valid            out   1      north         a beat of a packet is on the bus
sw_vc               out   3      north         the beat's virtual channel
sw_sop              out   1      north         first beat of a packet
sw_eop              out   1      north         last beat of a packet
sw_count            out   3      north         valid sectors in the beat, 1 to 7
sw_data             out   896    north         sector j of the beat on bits 128j+127:128j
sw_credit           in    8      north         bit v: one packet credit returned for channel v
tx_ready            out   1      east          core out of reset, sideband open
tx_replay_valid     out   1      east          replay request
tx_replay_seq       out   10     east          sequence number to replay from
tx_replay_ready     in    1      east          the transmit layer takes the request
tx_ack_valid        out   1      east          an ack was taken (one cycle)
tx_ack_seq          out   10     east          the last ack taken
tx_credit_valid     out   1      east          a good flit's credit totals were compared (one cycle)
tx_slot_credit      out   9      east          the last slot credit total taken
tx_desc_credit      out   40     east          the last descriptor credit totals taken, channel v on 5v+4:5v
tx_free_slot        out   9      east          slot credits freed here, running total
tx_free_desc        out   40     east          descriptor credits freed here, channel v on 5v+4:5v
tx_accept_seq       out   10     east          our acknowledge: the next sequence number expected
ring_clk            in    1      west          ring clock, 100 MHz, asynchronous
ring_rst_n          in    1      west          ring reset, active low, asynchronous assertion
ring_in_valid       in    1      west          a ring word is on ring_in_data
ring_in_data        in    16     west          ring word
ring_out_valid      out   1      west          a ring word is on ring_out_data
ring_out_data       out   16     west          ring word
scan_en             in    1      west          scan shift enable
scan_in             in    26     west          scan chain inputs
scan_out            out   26     west          scan chain outputs
==================  ====  =====  ============  =================================================

Scan chains at the top pins: chain 0 holds the top's core_clk flops, chain 1
the top's ring_clk flops, chains ``4k+2`` to ``4k+5`` those of sublink ``k``,
and chains 18 to 25 those of the demux partition.

Every output is driven from a register, except ``sw_ready`` and
``tx_ready``, which are a register ANDed with the synchronized core reset so
that they fall as soon as ``core_rst_n`` is asserted.

Resets
------

Both resets are asserted asynchronously at the pin and released through a
two-stage synchronizer in their own domain.

============  ==========================================================================
event         effect
============  ==========================================================================
core reset    ``sw_ready`` and ``tx_ready`` are low from the assertion on. ``sw_valid``,
              ``tx_replay_valid``, ``tx_ack_valid`` and ``tx_credit_valid`` are low
              from the third ``core_clk`` edge after the assertion. Link state, the
              FIFOs, the packet buffer, descriptor queues, switch credits, error
              counters and the expected sequence number are cleared. The ring keeps
              its registers. After release the core trains the link again, which
              starts with a configuration pull from the ring.
ring reset    ``ring_out_valid`` is low, ring words are ignored and the registers
              return to their defaults. The counters read 0 until the ring's first
              copy after the reset. The core sees nothing. A configuration pull
              that is waiting is answered once the ring is out of reset. The core
              takes the new values only at its next link training, and a write
              after the reset starts one once the link is aligned.
============  ==========================================================================

The core reset ends for the switch port when ``sw_ready`` rises, at most 8
cycles after ``core_rst_n`` is released. A ``sw_credit`` pulse in that first
cycle is counted. Words on ``phy_data`` are used from the same cycle on.
``tx_ready`` rises once the core is out of reset and its first configuration
pull has completed, because ``tx_free_slot`` and ``tx_free_desc`` count from
the grants that the pull brings. Those two outputs are valid while
``tx_ready`` is high, and ``tx_replay_ready`` is read from the first cycle of
``tx_ready`` on.

A core reset alone is a link reset for the far end. Once ``tx_ready`` rises,
the transmit layer and the far end restart the sequence numbers at 0 and
their view of our credits at the totals on ``tx_free_slot`` and
``tx_free_desc``. The ring reset
ends at the third ``ring_clk`` rising edge after ``ring_rst_n`` is released.
The word taken at that edge is the first one the block frames, so a frame
whose command word is presented in that ring cycle is served.

Receive operation
-----------------

Link training
^^^^^^^^^^^^^

Training starts after a core reset, after every realignment event and, once
the link is aligned, after a configuration write that the last pull has not
taken (section "Register ring"). Its steps are:

1. The core pulls its configuration from the ring (four-phase handshake, see
   below). Meanwhile the sublinks are held in their search state.
2. Each lane searches all 64 bit offsets for the AM pattern in every valid
   word, and the sublink keeps each lane's hits of the last ten words with
   their offsets. The sublink takes a marker group once three or four of its
   lanes show a single hit within 3 words of each other. Those lanes lock at
   their hits. A fourth lane locks at its one hit within 3 words of every
   lane of the group. Where it has several, a hit whose offset does not
   repeat within those words is preferred, and where several still remain,
   the next group keeps only those seen again at the same place and offset.
   The places of the hits give the lane skew, and the early lanes are
   delayed, up to 3 words, so that all four lanes present the AM in the same
   cycle. A group is judged only once ten words have been searched since the
   training started. Data with the pattern on one lane, dense or sparse, off
   its block boundary or on it, does not hold the sublink off its markers,
   with one exception: where the pattern falls within 3 words of that lane's
   marker at the same place at every group, the lane keeps two hits that no
   marker can tell apart, and the sublink does not lock.
3. A deskewed sublink writes every valid slice into its 64-entry FIFO, with a
   marker flag on AM slices.
4. The top discards every FIFO head until all four sublinks have shown a
   marker head in one search window (search). A window opens at a marker
   head and closes once a sublink that has shown a marker head in it has
   discarded 63 more heads. It is counted in words, so gaps in ``phy_valid``
   do not close it. Within the 60 words of skew that the FIFOs absorb, a
   window holds every marker head of one group, and with markers at least
   128 words apart it holds none of the next. The top then discards heads
   that are not markers until all four heads are markers, pops the four
   markers together, and the link is aligned. The search keeps a late
   sublink from waiting on a marker that the early ones wrote before they
   were deskewed, which would overflow its FIFO at large skew.

Realignment events: a write into a full FIFO, a marker group in which the
fourth lane has no hit within 3 words of the others (a lane skew over 3
words), a slice with the AM pattern on exactly three lanes of a sublink
before that sublink has passed its first marker slice of the training, a
search window that closes without a marker head from a sublink that
discarded heads in it, where that sublink has shown a marker head earlier in
the search or discarded heads through an earlier window without one (a
sublink that lost its markers), and, once aligned, a release in which some
but not all four heads are markers. A sublink loses its markers in the
search when a lane slips after its first marker slice, or when two or more
of its lanes slip together after its lock. A sublink that has locked
discards data through at most one window before its first marker slice, so
a second window is the first that can tell.
Each is counted and restarts training at step 1. Several events in one cycle
are counted once. The expected sequence number is kept. A training started
by a configuration write is not a realignment event and is not counted.

The pattern on one to three lanes of a slice is data in every other case. On
an aligned link a marker broken on some lanes shows as a release in which
some but not all heads are markers, or, when it is broken in every sublink,
as one bad flit.

Every training ends with a replay request from the expected number, and the
top enters replay wait. The request is on ``tx_replay_valid`` 7 cycles after
the last slice of the aligning markers is on ``phy_data`` (cycle 7 for a
slice in cycle 0), and every flit after those markers is judged. Flits that
the far end sent during training are lost,
and this request recovers them even when the far end then goes idle or has no
credit left to send a flit that would show the gap. After a core reset the
request asks for flit 0. Replay wait and its timer carry on through a
training.

Release and check
^^^^^^^^^^^^^^^^^

Once aligned, the top pops all four FIFOs in the same cycle when all four hold
an entry. Four markers are dropped. Four data slices form a flit, which is
checked and, if accepted, passed to the demux partition. A gap in ``phy_valid``
never pops an empty FIFO. The inter-sublink skew that can be absorbed is 60
words, counted between the latest lanes of the sublinks after lane deskew.

A flit is good when its CRC matches. For a good flit:

========================================  ========================================================
case                                      outcome
========================================  ========================================================
null flit                                 ack and credits forwarded, nothing else
data flit, seq equals expected            accepted: written to the packet buffer, expected + 1,
                                          replay wait ends
data flit, seq ahead of expected          not in replay wait: dropped, counted in ``SEQ_ERRORS``,
(``seq - expected`` mod 1024 in 1..511)   replay request from expected, replay wait entered. In
                                          replay wait: dropped, not counted
data flit, seq behind expected            dropped (a duplicate)
(``seq - expected`` mod 1024 >= 512)
========================================  ========================================================

Ack and credit totals are taken from every good flit, accepted or not,
also in replay wait, but only where they move forward. Each total (``ack``,
``scred`` and each channel of ``dcred``) is compared with the last value
taken: a step of less than half the field's range (``ack`` 1 to 511,
``scred`` 1 to 255, a ``dcred`` channel 1 to 15) is taken, and any other
value is ignored as a stale one. The first ``ack`` and the first credit
totals after a core reset are taken as they are. The fields are wide enough
for every real step, however many flits are lost or a training takes. Our
transmit layer spends only the credits and sends only the flits that the
taken totals allow, so the far end's totals are never further ahead of the
taken ones than our own window of 511 flits, a slot grant of at most 128 and
a descriptor grant of at most 12 a channel.

The far end must write its current totals into every flit it sends, a
resent one too. The filter guards against a far end that resends a flit with
the totals of its first sending: with 130 already taken, a resent flit's ack
of 100 is a step of 994 and is ignored, where taking it would free 994 of
our flits that were never acknowledged. The guard holds only while the
stored totals are less than half a field's range old, so it does not lift
the rule. A channel's descriptor total can move by 16 within one replay
round trip of short packets, and the protocol model shows a stale total
that old being taken as a step forward. A bad flit is dropped. Outside replay wait it raises a
replay request from the expected number and enters replay wait. In replay wait
a bad flit is only counted.

A replay request is ``tx_replay_valid`` with ``tx_replay_seq``, held until a
cycle with ``tx_replay_ready`` high. Our transmit layer carries requests and
``tx_accept_seq`` to the far end in the order in which they change, so the
far end still holds every flit that a request asks for. A request that is still waiting when a new
one is raised takes the new number. A request that is still waiting when
replay wait ends is withdrawn: ``tx_replay_valid`` falls without
``tx_replay_ready``, because the flit it asks for has arrived. In replay wait
the request is raised again when ``REPLAY_TIMEOUT`` times 16 cycles pass with
no accepted flit, counted from the last raise of the request. With the register at 0 the timer is off, and a lost request
is then recovered only by the far end.

``tx_accept_seq`` is the expected number, registered at E11, so it moves
with every accepted flit also on a link that never asks for a replay. It is
our acknowledge of the far end's flits, which our transmit layer carries in
its own control sectors, and the far end frees its replay buffer from it.
The far end may keep at most 511 flits unacknowledged, so that a sequence
number ahead of the expected one is never read as one behind it, and it
stops sending new data flits when its replay buffer is full.

Timing: a bad slice that is on ``phy_data`` in cycle 0, with no sublink skew
and its FIFO empty, raises ``tx_replay_valid`` in cycle 11. The limit is 14.

Packet buffer and switch bus
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each accepted data flit takes one slot of the 128-slot buffer. Each header
sector writes one descriptor into its channel's queue of ``DESC_DEPTH``
entries. A packet is sent once its last sector is in the buffer and its
channel holds a switch credit. Beats of one packet leave in consecutive cycles
with up to seven sectors each, and packets do not interleave. The scheduler
takes channels in round-robin order among those that are ready. Packets of one
channel leave in the order of their headers. The order between channels is
free.

On the bus, sector 0 of each beat is the packet's next sector, up to
``sw_count`` sectors. Sectors at and above ``sw_count`` are undefined. Each
packet takes one switch credit of its channel when it is scheduled, four
cycles before its first beat. A ``sw_credit`` pulse is counted in the cycle
after it is on the pins, after the credit taken in that cycle, so a pulse
that meets a count of 63 together with a scheduling is kept.

========================================  =======================================================
case                                      outcome
========================================  =======================================================
seven headers of one channel in a flit    written in sector order while the queue has room (a full
                                          queue drops the rest, see the next row)
descriptor queue full at a header         the descriptor is dropped and counted (DESC_OVERFLOW);
                                          the far end broke its credits. The packet's sectors
                                          are not counted as pending, so its slots are freed
                                          as if it had been sent
no free slot for an accepted data flit    the flit is dropped and counted (SLOT_OVERFLOW). A packet
                                          open from an earlier flit is sent cut at its last stored
                                          sector, with ``sw_eop`` there. Packets that start in the
                                          dropped flit are lost. Sectors in later flits of such a
                                          packet are dropped and hold no slot
slot whose sectors all belong to dropped  the slot is freed at once and counted in ``tx_free_slot``
descriptors
switch credit at 63 and a credit arrives  the credit is dropped and counted (CREDIT_OVERFLOW)
switch credit at zero                     the channel is not scheduled
``sw_credit`` while ``sw_ready`` is low   ignored
slot read and write in one cycle          never: a slot is written only after it has been freed
========================================  =======================================================

A slot is freed once every valid sector that it holds has been sent.
``tx_free_slot`` is ``SLOT_GRANT`` plus the slots freed since the core reset,
mod 512. ``tx_free_desc`` channel ``v`` is ``DESC_GRANT`` plus the packets of
channel ``v`` sent since the core reset, mod 32. A sent packet counts on
``tx_free_desc`` two cycles before its first beat on ``sw_data``, and a freed
slot counts on ``tx_free_slot`` in the cycle after the beat that carries its
last valid sector. Our transmit layer sends them in the ``scred`` and
``dcred`` fields of its own control sectors.

Register ring
-------------

The ring carries frames of two 16-bit words in consecutive cycles with
``ring_in_valid`` high: a command word, then a data word. A command word is
``{write, node[6:0], address[7:0]}``. Each word leaves on ``ring_out_data``
two ``ring_clk`` cycles after it arrived. The ports on one ring are addressed
by their place along it.

A block serves a frame whose command word arrives on ``ring_in_data`` with
node field 0. Every command word leaves with its node field one less, modulo
128. This holds for the command word of a frame that the block serves, of a
frame for another node and of a frame for an address that is not listed, and
for a command word that is not followed by a data word in the next cycle,
which serves nothing. Data words leave unchanged, except that in a served
read the data word is replaced by the register's value. A served read of an
address that is not listed leaves its data word unchanged. A served write
takes the data word and passes it on.

The port that is ``k``-th along the ring from the controller, counting from
0, therefore serves node ``k``. A frame comes back to the controller with its
node field less by the number of ports it passed, modulo 128, so the
controller can count the ports on its ring from any frame. For example, a
frame for node 2 on a ring of twelve ports is served by the third port and
returns with node 118. A read of ``ID`` at node 2 (command word 0x021F)
passes the first four ports as follows:

====  ==========  ===========  ======  =============
port  node in     node out     served  data word out
====  ==========  ===========  ======  =============
0     2           1            no      as sent
1     1           0            no      as sent
2     0           127          yes     0x5258
3     127         126          no      0x5258
====  ==========  ===========  ======  =============

Release 2.0 and earlier served node 0 in every block and passed every other
frame unchanged. Every port of a ring then served the same frames, so the
ports of one ring could not be addressed apart. A write at node 0 set the
register in all of them, a read at node 0 returned the last port's value,
and nodes 1 to 127 reached no port. Release 2.1 adds the decrement.

=======  ===============  ======  ========  =========================================================
address  name             access  reset     meaning
=======  ===============  ======  ========  =========================================================
0x00     LANE_MAP0        rw      0x00E4    bits 2j+1:2j: the physical lane that feeds logical lane j
0x01     LANE_MAP1        rw      0x00E4    the same for sublink 1
0x02     LANE_MAP2        rw      0x00E4    the same for sublink 2
0x03     LANE_MAP3        rw      0x00E4    the same for sublink 3
0x04     SLOT_GRANT       rw      0x0080    bits 7:0, slot credits granted to the far end, at most 128
0x05     DESC_GRANT       rw      DEPTH     bits 3:0, descriptor credits granted per channel
0x06     REPLAY_TIMEOUT   rw      0x0010    bits 7:0, replay re-request after this many times 16 cycles
0x10     CRC_ERRORS       ro      0         bad flits, also in replay wait
0x11     SEQ_ERRORS       ro      0         sequence gaps: good data flits ahead of the expected number outside replay wait
0x12     REPLAY_REQUESTS  ro      0         replay requests raised
0x13     REALIGNS         ro      0         realignment events
0x14     SLOT_OVERFLOW    ro      0         accepted data flits that found no free slot
0x15     DESC_OVERFLOW    ro      0         cycles in which a descriptor was dropped at a full queue
0x16     CREDIT_OVERFLOW  ro      0         cycles in which a switch credit was dropped at 63
0x17     FLITS_ACCEPTED   ro      0         accepted data flits
0x1F     ID               ro      0x5258    block identifier
=======  ===============  ======  ========  =========================================================

DEPTH stands for DESC_DEPTH, the descriptor queue depth of the demux
partition. A REPLAY_TIMEOUT of 0 turns the re-request timer off. Only the
listed bits of a register are stored. The others read 0. A write of a
grant above its maximum is stored as written and used as the maximum. The
counters count in the core, saturate at 0xFFFF and clear at a core reset. A
read returns the ring's copy of a snapshot of them (see "Counter reads"
below).

Release 1.0 counted in ``SEQ_ERRORS`` every good data flit ahead of the
expected number, also those that arrive in replay wait behind a bad or lost
flit, so each CRC error added about as many counts as there were flits in
flight. Release 1.1 counts only the gaps outside replay wait, each of which
raises a replay request.

Configuration pull: at each training the core raises a request, the ring
copies its register values into a held copy and raises the acknowledge, and
the core takes the held values when it sees the acknowledge. The core takes
the lane maps, grants and timeout only at this point. A write to any of
``LANE_MAP0`` to ``REPLAY_TIMEOUT`` after the ring's copy, during a pull or
later, is stored and marked, and once the link is aligned the mark starts a
training whose pull takes it. The mark clears at the copy and at a ring
reset. So a link that a ring reset and a training left on the defaults
takes the controller's values again as soon as it writes them. Note that
every such write costs a training, that a grant written on an aligned link
moves ``tx_free_slot`` or ``tx_free_desc`` at that training, backwards for
a smaller grant, and that lane maps that do not match the board make every
flit bad from that training on.

Framing
^^^^^^^

A block frames from the first valid word after its ring reset or after an
idle ring cycle (``ring_in_valid`` low). That word is a command word, the
valid word in the next cycle is its data word, and an unbroken run of valid
words alternates in the same way. A port that leaves its reset in the middle
of a frame would therefore take the frame's data word as a command word. To
avoid this, the ring's controller must leave an idle ring cycle after the
end of any ring reset (section "Resets") before its next frame. A port's
reset synchronizer can take one edge more on silicon, so ``ring_in_valid`` is
low at the third ``ring_clk`` edge after the release, and the first frame
starts at the fourth edge or later.

When one port alone is reset in mid-traffic, frames are already in flight
and the idle cycle cannot come ahead of them. Every word inside the port
when the reset is asserted, and every word that arrives while it lasts, is
lost, because the port's outputs are not valid during the reset. A command
word that had already left without its data word serves nothing downstream.
When the port leaves its reset, the first word that it receives is framed as
a command word. If that is the data word of a frame in flight, it leaves
with its node field one less and is served by a port downstream, which takes
the next word on the ring as its data word. The ports after the reset one
frame in step with it, because its output was idle during the reset, and the
words stay misframed up to the next idle cycle. For example, a counter read
served upstream that returns the value 0x8406 becomes a write of
``REPLAY_TIMEOUT`` for node 4, and the fourth port after the reset one
serves it. A port's ring reset must therefore reach the controller, which
then treats it as a ring reset.

Counter reads
^^^^^^^^^^^^^

The ring never reads the counters themselves. The core loads all eight into
a held snapshot, and the ring copies the snapshot into its counter
registers, through a four-phase handshake that runs all the time, whether
the ring is read or not. The ring's acknowledge is its idle flag inverted.
One round has four steps:

====  =============================================  ============================================
step  edge                                           action
====  =============================================  ============================================
1     third ``core_clk`` edge after the acknowledge  snapshot edge: the core loads the snapshot
      falls                                          and raises the request
2     third ``ring_clk`` edge after the snapshot     the ring copies the snapshot into its
      edge                                           counter registers and raises the acknowledge
3     third ``core_clk`` edge after that             the core lowers the request
4     third ``ring_clk`` edge after that             the ring lowers the acknowledge
====  =============================================  ============================================

The first two edges of each step are a two-stage synchronizer, which can
take one edge more on silicon, so any third edge may be a fourth. A round
takes 6 ring cycles in simulation and up to 8 on silicon, and the copy
comes 20 to 30 ns after its snapshot edge (up to 40 ns).

A read of a counter returns the count as it stood just before the snapshot
edge of the copy that the ring holds when the read's data word arrives (one
``ring_clk`` edge after its command word). A copy made at that same edge is
the one read. A count that steps at the snapshot edge or later is not in
that copy, however long the ring takes to copy it, and shows only in the
next round's. A step therefore reaches every read whose data word arrives 12
ring cycles or more after it (9 in simulation). During a core reset the ring
holds its last copy, and the copies after the release count from zero.

A ring reset holds the acknowledge low from its first ``ring_clk`` edge. The
core then raises its request or keeps it high, so the snapshot edge is no
later than the third ``core_clk`` edge (or the fourth) after that ring edge,
and the snapshot holds still until the ring copies it after the reset. The
counter registers read 0 until then. Counted in ``ring_clk`` edges after
``ring_rst_n`` is released, the reset ends at the third, the first copy is
made at the fifth and the next at the eleventh at the earliest. Where the
reset's or the request's synchronizer takes an edge more, the first copy is
made at the sixth or seventh. A read whose data word arrives at the seventh
to the tenth edge therefore returns the count at that snapshot edge, without
any step counted later in the reset. For example, with ``CRC_ERRORS`` at 2
and a bad flit counted during a ring reset, a read whose data word arrives
at the eighth edge after the release returns 2, and a read 12 ring cycles
later returns 3.

rxl_sublink ports
-----------------

==============  ====  =====  ====================================================================
port            dir   width  use
==============  ====  =====  ====================================================================
core_clk        in    1      core clock
rst_n           in    1      reset from the top's synchronizer, low at once, released on an edge
phy_data        in    256    four lanes, registered at E1
phy_valid       in    1      the lanes carry a word, registered at E1
lane_map        in    8      static during training, see LANE_MAPk
retrain         in    1      while high: lane lock, deskew and the FIFO contents are dropped
rd_en           in    1      pop the head entry; registered at E6
flags           out   4      {next_marker, next_valid, head_marker, head_valid}, registered at E5
slice           out   256    slice of the popped entry, registered at E9
crc             out   32     P_k of that slice, registered at E9
realign         out   1      one-cycle pulse: overflow, skew over 3 words, or three-lane pattern before the first marker slice
scan_en         in    1      scan shift enable
scan_in         in    4      scan chain inputs
scan_out        out   4      scan chain outputs
==============  ====  =====  ====================================================================

The FIFO entry popped by ``rd_en`` in cycle ``t`` (captured at the E6 edge
that ends cycle ``t``) is registered at E9, three edges later, and is on
``slice`` and ``crc`` in cycle ``t+4``.
``flags`` already count an entry that is written at the same E5 edge, but not
a pop requested in the same cycle; the top uses the second entry's flags for a
FIFO it popped in the cycle before. ``rd_en`` is ignored when the FIFO holds no entry that ``flags`` have already
shown, so an entry written at the same edge as the capture is never popped.
``slice`` and ``crc`` are undefined in cycles that follow no pop.

The top holds ``retrain`` high for the whole configuration pull of a
training. While ``retrain`` is high in cycle ``R``, lane lock, deskew and the
FIFO are cleared at the edge that ends cycle ``R+1``, and ``flags`` read 0
from cycle ``R+2``. An ``rd_en`` in cycle ``R+1`` is ignored. Once
``retrain`` falls, the sublink searches again by itself.

rxl_demux ports
---------------

===============  ====  =====  ===================================================================
port             dir   width  use
===============  ====  =====  ===================================================================
core_clk         in    1      core clock
rst_n            in    1      reset from the top's synchronizer, low at once, released a cycle ahead of sw_ready
flit_data        in    896    sectors 0 to 6 straight from the four sublinks' slice outputs
flit_valid       in    1      flit_data holds a released flit (from a top register, aligned with it)
flit_accept      in    1      the flit whose sectors were on flit_data two cycles earlier is accepted
flit_hmask       in    7      its header mask
flit_vmask       in    7      its valid mask
sw_credit        in    8      as at the top
sw_valid         out   1      as at the top
sw_vc            out   3      as at the top
sw_sop           out   1      as at the top
sw_eop           out   1      as at the top
sw_count         out   3      as at the top
sw_data          out   896    as at the top
free_slot        out   9      slots freed since reset, mod 512
free_desc        out   40     packets sent since reset, channel v on 5v+4:5v, mod 32
err_slot         out   1      one-cycle pulse: no free slot for an accepted data flit
err_desc         out   1      one-cycle pulse: a descriptor was dropped at a full queue
err_credit       out   1      one-cycle pulse: a switch credit was dropped at 63
scan_en          in    1      scan shift enable
scan_in          in    8      scan chain inputs
scan_out         out   8      scan chain outputs
===============  ====  =====  ===================================================================

``flit_accept`` is only set for a data flit (non-zero ``flit_vmask``), and only
for a flit that had ``flit_valid`` set. The demux loads its data pipeline
only on ``flit_valid``, so idle cycles do not clock it.
The top releases the partition's ``rst_n`` a cycle ahead of ``sw_ready``,
from the register that raises ``sw_ready``. The partition registers
``rst_n`` twice on the way to its credit gate and ``sw_credit`` once, so a
credit counts exactly in the cycles of ``sw_ready``, its first cycle
included, whichever of the top's reset synchronizers releases first.
