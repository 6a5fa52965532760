R-031 A counter read checked at the pins, and top mutant 23
===========================================================

Top mutant 23 of the sign-off command's mutant check holds
``!snapshot_request`` at 1 in ``snapshot_take`` (``rxl_error_counters.sv``,
line 50). The snapshot is then loaded on every core cycle while the request
is up, so the ring copies the count at its copy edge instead of the count
at the snapshot edge. R-024's crossing checks catch it in ``make sim``, but
they are bound into the RTL, and the command's bench may not reach inside
the design, so the mutant survived there (29 of 30 in R-024, and on the
patched copy in R-025). No read of the bench fell where the two designs
differ, which needs a counter step between a snapshot edge and its copy
followed by a read of that copy.

We read the handshake again before writing a test. It runs all the time,
one round every 6 ring cycles in simulation, and a read does not start it,
so a read issued before a counter step says nothing about which snapshot
the step falls into. No pin shows a snapshot edge in a running round. The
ring reset does fix one: it holds the ring's acknowledge low, so the core
keeps its request up from the reset's first ring edge (plus at most four
core edges) until the ring copies after the reset, and a correct snapshot
holds still all that time, while the mutant's follows the counts.

Fix
---

"Unity-RXL interface" now states which count a read returns, in its section
"Counter reads": the count just before the snapshot edge, which is the third
``core_clk`` edge after the acknowledge falls, of the copy that the ring
holds when the read's data word arrives. The section gives the four steps
of a round with their edges and bounds, and the ring reset case: the first
copy at the fifth ``ring_clk`` edge after release (up to the seventh where
a synchronizer takes an edge more), the next one at the eleventh at the
earliest. The specification's paragraph on the counter snapshot points to
it, and its run table lists the new phase.

The new last phase of ``ring`` (``snapshot_read_phase`` in the bench)
checks that rule at the pins alone. With the link up and traffic on, it
reads ``CRC_ERRORS``, asserts ``ring_rst_n``, sends a bad flit two ring
cycles after the reset's first edge, takes the rise of
``tx_replay_valid`` as the step and requires it 20 ns or more after that
edge, releases the reset three ring cycles later, and reads ``CRC_ERRORS``
with the data word at the eighth ring edge after the release. That read
must return the count from before the reset. Twelve ring cycles later
``CRC_ERRORS`` and ``REPLAY_REQUESTS`` must each be one higher. The RTL,
the bound checks and ``eco/seq_errors.patch`` are unchanged. The patch
still applies with no fuzz (its bench hunks 6 to 10 move by 65 lines).

In ``ring`` the edges are:

==========================================  ============  ==================
event                                       time (ns)     seen
==========================================  ============  ==================
request up, not yet copied                  3,007.656     probe
reset's first ``ring_clk`` edge             3,025.0       pins
bad flit counted (``tx_replay_valid``)      3,062.3       pins
``ring_rst_n`` released                     3,087.2       pins
first copy, fifth edge after release        3,135.0       probe
read's data word, eighth edge               3,165.0       pins
next snapshot edge                          3,167.496     probe
next copy, eleventh edge                    3,195.0       probe
==========================================  ============  ==================

The probe lines come from a module bound into the RTL for this run alone,
kept in the build folder and not committed, in the four-state simulator. They confirm the
edge counts of the interface, with the request already up at the reset.

Results
-------

=================================  ====================  ==============================
figure (top after the ECO, rev A)  before                this run
=================================  ====================  ==============================
mutants caught, all                29 of 30 (23 left)    30 of 30
mutants caught, control            19 of 20 (109 left)   19 of 20 (109 left)
design and bench checks            pass                  pass, 12 runs
=================================  ====================  ==============================

The "before" figures are R-025's and R-029's. Mutant 109 is the deskew
clear that R-005 describes, and stays a survivor.

On the RTL, ``make sim`` and ``make sim-poppy`` pass all twelve runs, with
the bound checks, in 17.3 s and 8.2 s of run time. ``ring`` prints::

    snapshot read: CRC_ERRORS 2 in the first copy after the ring reset, the bad flit counted 37.3 ns into it

On a copy of ``rtl/`` in the build folder with line 50 changed to
``assign snapshot_take = 1'b1 && ring_idle_sync;``, ``ring`` was built
without the bound checks, as the sign-off command builds its bench, and
fails in both simulators on the phase alone::

    FAIL  ring (0.8 s): ERROR: cycle 3587: CRC_ERRORS reads 3 in the first copy after the ring reset,
        the count at the snapshot was 2; the bad flit was counted 37.3 ns into the reset

With the bound checks, the four-state run fails first on the snapshot hold
check at 1,714.728 ns, as in R-024, and then on the same line. The
sign-off command's mutant check on the patched copy gave::

    PASS  mutants      2 of 2 items passed, 393 s
    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    23,all,caught,"test=ring,cases=cases","...rxl_error_counters.sv:50: '!snapshot_request' stuck at 1 ..."

and its log of mutant 23 ends on the phase's error line and ``BENCH FAIL``.

The two guards of the phase were seen to fail once each on edited copies
of the bench in the build folder: with the bad flit sent at the reset's
first edge (``the bad flit was counted 17.7 ns after the ring reset's first
edge, the case needs 20 ns``) and with the far end stopped (``no replay
request 400 cycles after the bad flit was queued``).

Commands, on the sources of commit 8256d25 (the later commits change
documents only):

======================================================================  =====================================
command                                                                 result
======================================================================  =====================================
``make sim``, ``make sim-poppy``                                        12 of 12 pass in each
the same with ``SIM_FILE_LIST`` on the mutated copy, ``SIM_RUNS=ring``  ``ring`` fails in each, on the phase
and ``SIM_TB_FILES`` without ``tb/rxl_crossing_checks.sv``
``make eco-copy``, ``eco-model``                                        applies, 54 tests OK, cases equal
``make eco-sim``, ``make eco-sim-poppy``                                13 of 13 pass in each
``make eco-frozen``                                                     pass: fails on 1.0 on SEQ_ERRORS alone
``make synth-rxl_top``, ``make eco-synth``                              942 registers and clock gates, 0 lost
``signoff run signoff/rxl_top_eco.toml -j 4 --only mutants --out DIR``  PASS, 30 of 30 and 19 of 20, 395 s
``signoff run signoff/rxl_top_eco.toml -j 2 --only design,bench ...``   PASS, 96 s
======================================================================  =====================================

Not checked
-----------

The gate-level runs of the phase: the sign-off command's gatesim needs the
partitions' views and the routed top, and no layout was built or read for
this run (``--only gatesim`` stopped at once on the missing
``rxl_sublink.lef`` and ``rxl_sublink_slow.lib``). Revision B's
configuration, coverage and the whole sign-off were not run. At the pins
only the ring reset case of the rule is checked. A running round's
snapshot edge shows at no pin, so that case rests on the bound checks of
``make sim``. The simulators never take a synchronizer's extra edge, so the
margins the phase keeps for it (the read at the eighth edge, the step
20 ns in) were derived and not simulated. A core reset inside a round is
still not measured, as R-024 says.
