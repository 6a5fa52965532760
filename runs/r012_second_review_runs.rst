R-012 Directed runs for the second review of the plan
======================================================

Six cases from a second reading of the plan (review rows R21 to R26) each
got a directed step in the testbench, run at commit ``de411e1`` with the
RTL of ``c6c0cbd``. Two of them changed the design before their run could
pass: the stale-total filter with the wider credit fields (R22), and the
far end's slot reservation a channel (R21), which is a rule of the credit
protocol and needed no RTL.

The protocol model found that the filter alone is not enough. With the far
end resending a stored total, the link model failed after 7,124 states: a
total three steps old in a range of four reads as one step forward and is
taken (counterexample 9). So the rule that a resent flit carries current
totals stays, and the filter is a guard for stale totals less than half a
range old. ``make model`` then passed (link 1,946,112 states in 60 s,
release 273,714 in 86 s), and all 11 known-bad copies were caught.

=================  =====================  ================================================  ======================================
row                step (run)             result                                            seen to fail with
=================  =====================  ================================================  ======================================
R21                blocked_channels       channel 2's packet out 44 cycles after it was     ``+no_reserve``: not out after 3,000
                   (credits)              queued, 36 flits held on channels 0 and 1         cycles, 100 flits held on 0 and 1
R22                stale_totals           ``tx_ack_seq`` stays 130 after flit 20 is resent  the RTL before the filter: stepped
                   (replay)               with ack 100                                      back from 130 to 100
R23                workload               1,151.8 Gb/s, at most 75 of the far end's 128     ``+ignore_accept``: buffer full for
                                          replay buffer entries held                        2,000 cycles, 18.0 Gb/s
R24                duplicates (replay),   one request for 40 duplicates, each flit once     ``+duplicates_ahead``,
                   training_gap           and in order; flit 401 recovered by the           ``+ignore_training_request``
                   (realign)              training's request
R25                marker_spacing         aligned on one marker group at 60 words of skew,  ``+training_spacing=64``
                   (skew)                 then no CRC error, realignment or overflow
R26                credit_loop            1,151.8 Gb/s at 60 words of skew (return 1,       ``+return_delay=64``: 952.4 Gb/s
                   (short_packets)        latest flight 62)
=================  =====================  ================================================  ======================================

The sign-off command's bench check passed 16 of 16 items in 55 s, with
rx_gbps 1,151.8, rx_gbps_skew60 1,151.8, replay_latency_cycles 11 and a
measured receive part of the credit loop of 20 cycles (the budget). Its
coverage check passed, and its mutant check passed its bars with four
survivors: the two of R-005, and two new ones on this RTL. No run set bit 3
of ``SLOT_GRANT``, and no run wrote a header into entry 5 of channel 5's
descriptor queue from the sector that the mutant touched. The
``core_reset`` run now sets and clears every bit of both grants over three
trainings and checks ``tx_free_slot`` and ``tx_free_desc`` exactly, and
``short_packets`` drives one-sector headers until every queue's tail has
taken every entry from every sector (336 combinations). Both mutants are
then caught, 29 of 30 and 19 of 20 in 492 s, with the survivors of R-005
left.

Bit 3 of the descriptor grant that the core uses can never be set: the ring
limits a written grant to ``DESC_DEPTH`` (6) before the core takes it, so a
mutant holding that bit at 0 would change no output.

The four-state simulator ran the six new steps and the two changed runs,
all passing. It had warned of reads from empty lane queues, because the
lane map was unset before a run set the PHY. The map now starts straight,
and every Verilator log is unchanged by that.

Not run: the partitions' own mutant configurations on this RTL.
