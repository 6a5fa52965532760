Protocol model check
====================

The ordering and replay rules of the link are checked in two Murphi models
before the sequence and replay RTL is final. ``murphi/link.m`` holds the
messages between the far end's transmitter and this receiver: data and null
flits, go-back-N replay, the acknowledge and both kinds of credit.
``murphi/release.m`` holds the release and check pipeline of the top cycle by
cycle, from the FIFO write at E5 to the accept decision at E11. Both are
explicit-state models run by rumur. ``make model`` builds and runs them with
a limit of five minutes each on two threads, then runs a set of known-bad
variants of the models, each of which must fail with a given message. It is
not part of CI.

Every message or state that a model does not expect is an error. Fields that
carry no value (an empty link entry, a slot of the replay buffer outside the
window, the index of a null flit) are undefined, so a rule that reads one
fails the run, and idle states do not multiply.

Link model
----------

The far end keeps a replay buffer and three pointers: the oldest
unacknowledged flit, the next flit to send and the next new sequence number.
A new data flit takes one slot credit and one descriptor credit for each
packet it carries. A resent flit takes none, because credit is taken once per
sequence number. The far end also sends null flits, and every flit carries
the far end's acknowledge of our own flits as a running total, a resent
flit too, and the receiver takes a total only on a step of less than half
its range. A known-bad copy (``STALE_RESEND``) lets a resent flit carry the
total stored at its first sending instead.

The link holds up to two flits in order. As a flit reaches the receiver it
can arrive intact, corrupted (a CRC error) or not at all (lost in a
realignment). The receiver follows the receive operation tables of the
interface specification: expected number, replay wait, the replay request
with its re-request timer as a free choice in replay wait, and the ahead and
behind split. An accepted flit takes a free slot and writes one descriptor
per packet into its channel's queue. The switch takes the head packet of a
channel at any time, which frees the descriptor entry and, with the slot's
last packet, the slot.

Our transmit layer sends flits to the far end that carry our acknowledge
(the expected number), our freed slot and descriptor totals and, when it
takes it, the waiting replay request. Such a flit can also be lost, request
and all. The far end applies the acknowledge first, then the credit totals,
then the request.

=================  =====  ====================================================
constant           value  stands for
=================  =====  ====================================================
``SEQ_MOD``        4      10-bit sequence numbers (ahead 1, behind 2 to 3)
``WINDOW``         2      the far end's replay buffer
``SLOT_GRANT``     2      ``SLOT_GRANT`` slot credits
``CHANNELS``       2      eight virtual channels
``DESC_DEPTH``     1      ``DESC_DEPTH`` descriptor entries per channel
``LINK_DEPTH``     2      flits in flight from the far end
``TOTAL_MOD``      4      the 8-bit and 4-bit credit totals
``RETURN_LEAD``    1      how far the far end's acknowledge runs ahead of ours
``ERROR_BUDGET``   2      link errors between two drained states
=================  =====  ====================================================

Two flits in flight and two slot credits are the least at which a bad flit
can be followed by a good one, so that a request meets a flit already on
its way. Two channels with one entry each let a flit carry one or two
packets, so slot and descriptor credits do not move in step.

========================================================  ==============================================
property                                                  meaning
========================================================  ==============================================
accepted flit is the next one the far end sequenced       in-order delivery, exactly once (a tag bit
                                                          above the sequence number catches aliasing)
expected number tracks the delivered flits                invariant
slot credits are conserved                                far end's credits, flits sequenced and not
                                                          accepted, occupied slots and freed credits
                                                          not yet returned add up to ``SLOT_GRANT``
descriptor credits are conserved                          the same per channel, counting packets
unacknowledged flits stay within the slot grant           invariant
no free slot, descriptor dropped at a full queue          asserted on every accept
acknowledge or replay request outside the replay buffer   asserted at the far end
taken acknowledge total is ahead of the far end's         asserted on every total taken
link drains                                               liveness: from every state, a state is
                                                          reachable in which every flit sequenced is
                                                          delivered and acknowledged and every credit
                                                          is back at the far end
========================================================  ==============================================

Release and check model
-----------------------

One rule firing is one core_clk cycle, and every register takes its new
value from the old ones. Each sublink has its FIFO, its flags
(``head_valid``, ``head_marker``, ``next_valid``, ``next_marker``) registered
at E5 and its read-enable register at E6. The top has the aligned state, its
copy of the last release, which is the E6 register itself, the E9 slice, the
E10 register and the E11 state (expected number, replay wait, the replay
request and the bit that selects the expected + 1 compare).

A pop requested in cycle ``t`` is captured at the E6 edge that ends it and
reads the FIFO at the next edge, so the flags registered at the end of cycle
``t`` count every write up to that edge but not that pop. In the next cycle
the top takes the second pair of flags for a FIFO it popped. Before alignment
it discards every head that is valid and not a marker, and when all heads are
markers it drops them together and is aligned. Once aligned it pops all
FIFOs together when all heads are valid, drops a group of markers and sends a
group of flits on to E9. E7 and E8 only delay the slice and no other unit
reads them, so they are folded into E9. E10 registers the compare of the
sequence number against the expected number and against expected + 1. E11
takes the second when it accepted a flit in the cycle before, accepts or
drops, and raises the replay request.

Each cycle the environment chooses ``phy_valid`` for each sublink, the next
slice of the stream (a marker, a data flit, a bad data flit or a null flit),
whether the transmit layer takes a waiting request and whether the
re-request timer expires. A sublink writes only while it is fewer than
``SKEW`` slices ahead of the slowest one. The far end sends markers at least
``MARKER_GAP`` slices apart and goes back to the requested flit when the
request is taken.

================  =====  ====================================================
constant          value  stands for
================  =====  ====================================================
``SUBLINKS``      2      four sublinks
``FIFO_DEPTH``    3      64 entries
``SKEW``          1      60 words of inter-sublink skew
``MARKER_GAP``    2      the far end's marker spacing
``SEQ_MOD``       4      10-bit sequence numbers
``WINDOW``        2      the far end's replay buffer
================  =====  ====================================================

Two sublinks are enough because the release treats each FIFO alone (its
flags, its copy of the last release, its discard) and combines them only
through "all heads valid" and "all heads markers". One leading and one
lagging sublink give every case of that combination, including a discard on
one FIFO while the other waits with a marker at its head. We also ran four
sublinks, and that run had explored 400,000 states without finishing when
it reached the limit of 280 s.

============================================  ====================================================
property                                      meaning
============================================  ====================================================
marker released as a flit                     asserted at every pop
flit dropped as a marker                      asserted at every pop
marker discarded during alignment             asserted at every pop
pop of an empty FIFO                          asserted at every pop
release combines slices of different flits    the popped heads are one stream position
sublinks released apart                       every FIFO pops in a group release
aligned release with some but not all heads   never happens under bounded skew
markers
FIFO overflow                                 never happens under bounded skew
accepted flit is not the next one the far     in-order delivery, exactly once
end sequenced
alignment completes                           liveness
every sequenced flit is accepted              liveness
============================================  ====================================================

Decisions
---------

These points are not settled by the interface specification or the plan.
The models take the choice given here.

* Our acknowledge of the far end's flits is the expected sequence number,
  a running total of accepted data flits. The east port list of rxl_top in
  the interface specification has no output that carries it to the transmit
  layer. The models assume one, sampled in the cycle in which the transmit
  layer takes a replay request.
* A waiting replay request is withdrawn when replay wait ends. The
  interface specification holds ``tx_replay_valid`` until
  ``tx_replay_ready``. The link model shows that such a request can ask for
  a flit that has just been accepted and acknowledged (counterexample 1).
* Training ends with a replay request from the expected number. Flits
  discarded in training leave no trace, and if the far end has nothing new to
  send no flit ever arrives ahead of the expected number, so nothing starts a
  replay (counterexample 2).
* The far end writes its current totals into every flit, a resent one too.
  The receiver also ignores a total that does not move forward, but that
  guard is safe only while a stored total is less than half its range old
  when the flit is resent. The known-bad copy with stored totals breaks it
  at ``TOTAL_MOD`` = 4 (counterexample 9), so the rule stays.
* ``REPLAY_TIMEOUT`` = 0 is not safe. With the timer off, a replay request
  lost on the way to the far end leaves the receiver in replay wait for good
  when the far end has nothing new to send.
* Acknowledge and freed credits leave in the same flit, and a slot is freed
  only after its flit was accepted. So the far end never holds more
  unacknowledged flits than ``SLOT_GRANT`` (at most 128), well inside the
  511 of the ahead range. The replay buffer size does not enter this.
* The FIFO must be at least two entries deeper than the skew it absorbs,
  taking the full test after the pop captured at the previous E6 edge.
  Depth 3 passes at a skew of 1 and overflows at a skew of 2, and depth 2
  overflows at a skew of 1. For 64 entries that allows 62 words of skew, so
  the stated 60 leaves two entries of margin.
* In the model, alignment needs no minimum marker spacing, and a marker gap
  of 1 also passes, because every sublink starts at the same stream
  position. The RTL does not have that property: after a retrain, sublinks
  lock on different marker groups at large skew, so the top first searches
  for a marker in all four FIFOs within one search window, counted in words
  and not in cycles, and the far end must space
  markers at least 128 words apart at all times ("Unity-RXL interface",
  section "Alignment marker"). The testbench's ``skew`` run
  covers this, and the model does not.

What the models leave out
-------------------------

The link model has no cycle timing, CRC or pipeline. Every packet fits in
one flit and a flit carries one or two packets, so packets spanning flits,
packet completion and the switch credits are not modelled, and the switch
takes any queued packet. Our own transmit direction is reduced to the
acknowledge total that the far end sends us, which runs at most one ahead of
what we last forwarded. The link back to the far end keeps order and has no
delay. Link errors are limited to two between drained states, so that a
lucky error (a corrupted null flit that starts a replay) cannot hide a hang.
The far end has no replay timer of its own. Resets, the ring and the
configuration pull are left out.

The release model starts every sublink at the same position of the stream
and leaves out lane alignment, lane deskew and the lane map (E1 to E4),
partial markers, realignment after lock (asserted never to be needed),
corrupted markers, the demux partition and all credits. The far end sees our
acknowledge at once. Its FIFOs are 3 entries deep against the skew of 1, not
64 against 60, and it has two sublinks.

Runs
----

Both models and all the known-bad variants were run by ``make model`` with
rumur 2025.02.02 (Debian package), ``--threads 2 --pack-state off``, and the
generated C built with ``gcc -O2 -mcx16``. The times include the liveness
proof. The variants took about three minutes more, nearly all of it in the
three that fail only on liveness (33, 54 and 81 s), because liveness is
proved after the full exploration. A run with the limit set to 5 s was seen to fail on the
time-out.

=======================  ==========  ============  ========  ============
model                    states      rules fired   time (s)  result
=======================  ==========  ============  ========  ============
link                     1,946,112   11,953,152    55        no error
release                  273,714     4,079,641     84        no error
=======================  ==========  ============  ========  ============

Each known-bad variant below is a sed edit of a copy of a model. ``make
model`` fails if an edit matches nothing or if the variant passes.

============================  ======================================================  ===============================================
variant                       change                                                  caught by
============================  ======================================================  ===============================================
link-withdraw                 waiting request kept when replay wait ends              replay request outside the replay buffer
link-replay-credit            a resent flit takes a slot credit                       slot credits are conserved
link-null-slot                a null flit takes a slot                                slot credits are conserved
link-stale-total              a resent flit carries the total of its first sending    taken acknowledge total is ahead of the far end's
link-narrow-seq               1-bit sequence numbers against 2 slot credits           accepted flit is not the next one
link-no-timer                 re-request timer never expires                          liveness, link drains
link-no-training-request      no request after flits lost in training                 liveness, link drains
release-r1                    flags of the head used for a FIFO popped the cycle      pop of an empty FIFO
                              before (review finding R1)
release-bypass                E11 always uses the compare with expected               accepted flit is not the next one
release-skew                  skew of 2 against depth 3                               FIFO overflow
release-no-training-request   no request at the end of training                       liveness, every sequenced flit is accepted
============================  ======================================================  ===============================================

Counterexamples and testbench runs
----------------------------------

Two counterexamples came from the models as first written to the interface
specification. The known-bad variants give the others, each of which is a
fault that the RTL could have.

1. Stale replay request (link model). The far end sends a null flit and then
   data flit 0. The null flit is corrupted, so the receiver raises a request
   for 0 and enters replay wait. Data flit 0, already on its way, is
   accepted and ends replay wait, but the request is still waiting. The
   transmit layer then takes it together with our acknowledge of 1, and the
   far end is asked to go back to a flit that it has already freed. The
   testbench run corrupts a null flit directly followed by the expected data
   flit and holds ``tx_replay_ready`` low for 20 cycles. It must see
   ``tx_replay_valid`` fall once the data flit is accepted and no request
   leave with a sequence number behind our acknowledge.
2. Flits lost in training (release model). The far end sends data flits 0
   and 1 before the FIFOs are aligned, and both are discarded. Its replay
   buffer is then full and it sends only null flits and markers. After
   alignment no data flit arrives, nothing is ahead of the expected number,
   and the link waits for good. The testbench run starts the far-end model
   before lock with a short packet burst and no traffic after it. It must see
   a replay request from sequence 0 right after lock and every flit of the
   burst accepted.
3. Release flags one pop out of date (release-r1). With a pop in one cycle
   and a ``phy_valid`` gap, the head flags still show the entry just popped,
   and the release pops an empty FIFO. This is the first failure the search
   meets. The cases of review finding R1 (a marker released as a flit, a
   marker discarded in alignment) are asserted as well but were not shown
   by this run. The testbench runs are those of R1: markers at zero and at
   the largest skew, back-to-back releases and ``phy_valid`` gaps, with no
   CRC error and no lost flit.
4. Missing expected + 1 bypass (release-bypass). The request raised at the
   end of training sends the far end back to flit 0 just after it sent it,
   so two copies of flit 0 pass E10 back to back. The second compares
   against the stale expected number and is accepted a second time. The testbench run resends the last
   accepted flit back to back with it (a re-request that crosses the
   replay) and checks that ``FLITS_ACCEPTED`` and the switch output count it
   once. A run of consecutive good flits with no replay request covers the
   other direction.
5. Lost replay request with the timer off (link-no-timer). The testbench run
   drops one request in the transmit-layer model after ``tx_replay_ready``,
   with ``REPLAY_TIMEOUT`` = 1, and checks the request again after 16
   cycles and full recovery.
6. Credit faults (link-replay-credit, link-null-slot). The testbench runs
   replay under load and then hold more than 128 idle cycles (review finding
   R3). ``tx_free_slot`` must return to ``SLOT_GRANT`` plus the slots freed,
   and ``SLOT_OVERFLOW`` must stay 0.
7. Stale totals (link-stale-total). The bench's far end resends a flit with
   the totals of its first sending in a directed run, and every run checks
   that ``tx_ack_seq`` and the credit totals never step back.
8. Skew beyond the FIFO (release-skew). The bench runs at 60 words of skew
   with no realignment, and at 63 words expects ``REALIGNS`` to count.
9. Aged totals (link model, resends with the totals of their first sending).
   Data flit 0 leaves with total 0 and is corrupted. A null flit, a new data
   flit and another null flit each step the total, and the receiver takes
   all three. The replay of flit 0 then carries 0, three behind, which reads
   as one ahead, so it is taken and the receiver's total passes the far
   end's. In the design this needs a move of half the field (512 acks, 256
   slot credits, or 16 descriptor credits of one channel) while flit 0 waits
   for its resend, so the far end must resend current totals.
