R-025 Functional ECO of release 1.1: SEQ_ERRORS outside replay wait
===================================================================

In release 1.0 the counter ``SEQ_ERRORS`` (0x11) counts every good data
flit ahead of the expected number, also in replay wait. In replay wait those
are the flits that were already in flight behind a bad one, which go-back-N
drops by design, so each CRC error adds about as many counts as there were
flits in flight, and the counters cannot tell a lost flit from a CRC error.
From release 1.1 the counter counts such a flit only outside replay wait,
which is exactly a sequence gap that raises a replay request. Nothing else
changes.

Release 1.0 stays buildable from ``rtl/``, ``tb/``, ``model/`` and
``tests/``, which are not edited. The change to RTL, bench, reference model
and vector cases is the patch ``eco/seq_errors.patch``, which
``make eco-copy`` applies to a copy of those folders in ``build/eco``.

Scope
-----

The scope was set before the RTL was touched, as "Lessons from a third-year
engineer's project, part 1: a first functional ECO" asks in its section 2:
the signals that the change reaches, whether it needs a new register, and
the width of each bus on the way.

======================================  =====  ==========================================
signal, from the event to the ring      width  change
======================================  =====  ==========================================
``u_flit_check.seq_error``              1      now also qualified by ``!waiting``
``events`` of ``u_error_counters``      8      bit 1 only
``u_error_counters.event_seen``         8      next state of bit 1 only
``u_error_counters.count[1]``           16     none (counts what bit 1 gives it)
``u_error_counters.snapshot[31:16]``    128    none
``u_ring.counters[1]``, read at 0x11    16     none
======================================  =====  ==========================================

* No new register: the replay wait is the existing ``u_flit_check.waiting``.
* Only the top changes. The sublink and demux partitions, their layouts and
  views are those of release 1.0.
* The replay request (``flit_request``) already holds ``!waiting``, so it
  keeps its function, and with it the replay wait, the timer, every port and
  the other counters.

RTL change
----------

One term in ``rtl/rxl_flit_check.sv``, where the replay wait lives::

    assign seq_error      = good && data_flit && sequence_ahead && !waiting;
    assign flit_request   = !waiting && (crc_error || seq_error);

``seq_error`` leaves the module only for ``events[1]`` of the counters, and
inside it feeds only ``flit_request``. Writing ``x`` for release 1.0's
``seq_error``, the request is now ``!waiting && (crc_error || x && !waiting)``,
which is ``!waiting && (crc_error || x)`` as before. So the synthesized function
differs from release 1.0 only in the next state of
``u_error_counters.event_seen[1]``: with ``core_reset_n`` and ``seq_error``
as before, it is the old next state AND ``!u_flit_check.waiting``. That is
the hand change planned on the routed top: an AND of the present input of
``event_seen[1]``'s D pin with the QN of ``u_flit_check.waiting``.

``make eco-synth`` synthesizes the patched top with the frozen synthesis
script, settings and libraries. The script names its sources, constraints
and output from the folder it runs in, so it runs inside the copy. As a
control, the unpatched sources, synthesized once in the same way outside
make, gave release 1.0's netlist byte for byte (SHA-256 ``6df19605f3cc9c8b``). The registers keep
their names (``eco/compare_registers.py``, seen to fail on a netlist with
``u_flit_check.waiting`` renamed):

====================================  ================  ================
``make eco-synth``                    release 1.0       release 1.1
====================================  ================  ================
cells                                 3,507             3,394
registers                             926               926
area (um2)                            532.1             527.3
worst slack, synthesis estimate (ps)  +109.8            +76.7
registers and clock gates             942               942, same names
====================================  ================  ================

The netlist is a new synthesis, so its gates are not release 1.0's apart
from the one term. It is the netlist that the ECO's sign-off configuration
names (``files.synth``), and no layout is built from it.

Directed test
-------------

The bench's run ``seq_errors`` (``+test=seq_errors``, also the last phase
of the ``replay`` run) starts a fresh link and sends 7-sector packets, one
per flit:

1. Flits 0 to 19 are accepted. Flit 20 is corrupted (bit 700) and flits 21
   to 25 follow it back to back, so five good data flits ahead of the
   expected number arrive in replay wait. After the replay the registers
   must read ``CRC_ERRORS`` 1, ``SEQ_ERRORS`` 0, ``REPLAY_REQUESTS`` 2 (the
   training's and flit 20's) and ``FLITS_ACCEPTED`` 26.
2. Flits 26 to 39 are accepted. Flit 40 is lost (the far end sends a null
   flit in its place) and flits 41 to 44 follow. Flit 41 raises the request
   outside replay wait and 42 to 44 arrive in it. The registers must then
   read 1, 1, 3 and 45.

The bench also checks that exactly five and then three flits arrived in
replay wait, so that the case cannot pass without happening. The bench's
receiver model (``model_judge``) and the reference model (``model/link.py``)
count ``SEQ_ERRORS`` in the same way, so every other run checks the new
count too.

The design.json of the copy keeps its twelve runs, because the sign-off
command takes at most twelve (its design check failed on thirteen, item
``bench/runs``). That is why the case is also the last phase of the
``replay`` run, as the stale totals and duplicates cases are. ``make
eco-sim`` runs the twelve and ``seq_errors`` on its own.

``make eco-frozen`` runs the patched bench's ``seq_errors`` on the frozen
RTL. It passes only when the run fails there, on ``SEQ_ERRORS`` alone::

    ERROR: cycle 1087: SEQ_ERRORS reads 5 (0005), expected 0
    ERROR: cycle 1503: SEQ_ERRORS reads 9 (0009), expected 1
    ERROR: cycle 2021: SEQ_ERRORS reads 9 (0009), expected 1
    BENCH FAIL
    eco-frozen: pass, the run seq_errors fails on the frozen RTL, on SEQ_ERRORS alone

The target itself was seen to fail twice: on the patched RTL, where the run
passes, and with the ``vectors`` run, which fails on the frozen RTL on
another message.

Model change
------------

``LinkChecker.check`` in ``model/link.py`` counts a flit ahead of the
expected number only when it raises the request. ``model/test_model.py``
gets three cases: five flits in flight behind a bad flit count nothing, a
lost flit followed by four counts once, and the directed stream of
``model.cases`` counts its one sequence gap. All three fail on the frozen
model. The directed stream's expected ``SEQ_ERRORS`` in
``tests/cases/vectors_events.hex`` drops from 8 to 1, and the patch carries
the regenerated file. The bench reads its vector files from ``+cases=``,
so that the copy's runs read the copy's cases, and the copy's design.json
gives each run ``+cases=build/eco/tests/cases``.

The protocol model check (``murphi/``) models the replay and the counts of
credits, but no error counter, so it does not change.

Sign-off configuration
----------------------

``signoff/rxl_top_eco.toml`` (``-D rev=a`` or ``b``, name
``rxl_top-eco-$rev``) takes the top's limits, the revision's own file and
``signoff/rxl_top.common.toml``, which now holds the modes, partitions,
crossings and scan settings that ``signoff/rxl_top.toml`` had. Revision B's
``[frozen]`` table, the start of its layout from revision A's netlist, moved
from ``rxl_top.rev_b.toml`` to ``rxl_top.rev_b.frozen.toml``, which only
``rxl_top.toml`` includes (with an empty one for revision A). The ECO's own
``[frozen]`` table and goals go where its file marks a place for them.

``signoff validate`` passes on both files and for both revisions (revision B
through a copy with ``rev = "b"``, because validate takes no ``-D``). It
prints only a verdict, so ``eco/effective_config.py`` prints a
configuration with its includes read in, in the order in which the command
lists the entries of an array of tables (includes first). Its printout of
``rxl_top.toml`` at commit 1956c65 and after the split is the same, 296
lines for revision A and 304 for revision B. The ECO's differs from the
release's only in ``design``, ``files``, ``name`` and, in revision B, the
missing ``[frozen]``. The printer was seen to fail on a ``[frozen]`` table
given twice, and its diff to show one changed budget.

Figures
-------

=================================  ===================  ==================
check                              release 1.0 (R-022)  release 1.1 copy
=================================  ===================  ==================
bench runs (sign-off command)      12 of 12             12 of 12
coverage, lines                    100%                 100% (853 of 853)
coverage, branches                 100%                 100% (249 of 249)
mutants caught, all                29 of 30             29 of 30
mutants caught, control            19 of 20             19 of 20
=================================  ===================  ==================

Commands, on the copy made by ``make eco-copy``:

======================  ======================================================
command                 result
======================  ======================================================
``make eco-model``      54 tests, OK (2 expected failures), cases equal
``make eco-sim``        13 of 13 runs pass in Verilator, 22.1 s
``make eco-sim-poppy``  13 of 13 runs pass in the four-state simulator, 11.1 s
``make eco-frozen``     pass: the run fails on 1.0, on SEQ_ERRORS alone
``make eco-synth``      the synthesis table above
sign-off command        SIGNOFF PARTIAL: bench, coverage and mutants pass
======================  ======================================================

The sign-off command ran as::

    signoff run signoff/rxl_top_eco.toml --only bench,coverage,mutants -j 4 --out DIR

with a folder of its own, so that it left the release run's reports in
``build/signoff`` as they were. It took 8 min 34 s. Every figure in this
section is from the copy of commit c1905b7's sources and ``eco/``, made
after the bench's crossing checks left the sign-off bench list, and the
same figures came from an earlier copy that still held them.

The mutant draw is release 1.0's, with the same verdict for each mutant
(three of them moved by three lines in ``rxl_flit_check.sv``). The two
survivors are also release 1.0's: ``!snapshot_request`` stuck at 1 in
``u_error_counters.snapshot_take`` and ``clear || skew_error`` stuck at 0 in
``u_sublink3.u_deskew.delay``. Neither is in the changed logic. The new
term is covered from both sides: without it the RTL is release 1.0's, which
``make eco-frozen`` sees fail, and, by reasoning (no such mutant was drawn),
stuck at 0 it would stop the request on a sequence gap, which the ``replay``
run's gap case predicts.

Not run here: the sign-off command for revision B (its bench, coverage and
mutants read the same design.json and RTL as revision A's), and its other
groups, which need the ECO's layouts.

Change on the routed databases
------------------------------

The top is not synthesised or placed again. ``make function-eco REV=a``
(and ``REV=b``) first lets make rebuild release 1.0's routed top from the
committed files, then runs ``flow/8_function_eco.tcl`` on its
``7_fill.odb`` and writes the result, its final files and its GDS in
``build/rxl_top/rev_REV/eco``. Release 1.0 has no spare cells, so this is
an all-layer ECO: the gate is a new cell, and its wires may use any layer.

The stage works as follows:

1. It finds ``u_error_counters.event_seen[1]`` and ``u_flit_check.waiting``
   by name. Synthesis keeps every register's name and polarity, and both
   are scan flops with QN alone, so QN of ``waiting`` is ``!waiting``. It
   stops unless each name matches exactly one scan flop.
2. The fillers within two sites and one row of the event register make
   way (10 in revision A, 40 in revision B, where the register sits between
   two rows of fillers).
3. ``eco_seq_error_gate`` (``AND2x2_ASAP7_75t_R``) goes in with A on the
   net that drove the register's D pin, B on QN of ``waiting`` and Y on a
   new net ``eco_seq_error_event`` to D. Every other instance is LOCKED
   around ``detailed_placement``, so only the gate moves, then the gaps are
   filled again.
4. The wires of the three nets whose pins changed are removed, the global
   route is finished incrementally, and the detailed router routes them.
   It ended with no violation and ``check_wiring`` found no fault.
5. The unconstrained-endpoint and supply checks of every stage run on the
   result, and its timing is reported on extracted wires.

What it changed, from ``make eco-layout`` (``checks/def_compare.py``,
release 1.0's DEF against the ECO's) and the stage's report:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - revision A
     - revision B
   * - cells added
     - 1, the gate at (143.532, 93.150) um
     - 1, the gate at (148.986, 93.150) um
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - fillers taken out, put back
     - 10, 7
     - 40, 37
   * - nets with other pins or wires
     - ``net9400`` (the old D input), ``_00889_`` (QN of ``waiting``) and
       the new net
     - ``net8203`` (the old D input), ``_00889_`` and the new net
   * - outline, pins, supply wiring
     - unchanged
     - unchanged
   * - event register D, setup at SS
     - +216.6 ps
     - +332.7 ps
   * - event register D, hold at FF
     - +84.1 ps, from ``waiting``
     - +68.3 ps, from ``waiting``

The comparison fails when more than one cell is added, more than three
nets change, or any cell is removed, resized or moved (seen to fail with
``--max-added 0``). The netlist differs from release 1.0's by the gate, its
net and the D pin's connection alone.

The sign-off configuration ``signoff/rxl_top_eco.toml`` is release 1.1's for
both tops. Its ``[frozen]`` table starts from each revision's own routed top
of release 1.0 and keeps ports, pins, pin order, outline, placement and
clock tree. Revision B's start was itself laid out again from revision A's
stitched netlist, and both take the same change. The goals follow from the
scope (one cell added, none resized or moved, three nets rerouted). They
were written after the stage's first trial runs and before the sign-off
command first judged the ECO. The sign-off command's comparison leaves fillers out,
so they need no exception. In run R-028 the command gave
``cells_added`` 1, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved``
0 and ``nets_rerouted`` 3 for revision A. The sublink's and the demux's GDS
stay byte for byte release 1.0's (``make partition-gds``).

Equivalence
-----------

Every proof is eqcheck's, full, with no point left undecided (run R-026 and
the commands below):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - proof
     - result
   * - patched RTL against its synthesis, before layout (``make
       equiv-eco-rtl REV=a
       EQUIV_ECO_NETLIST=build/eco/rxl_top/synth/rxl_top.v``)
     - EQUIVALENT, 3,130 of 3,130 points, 0 undecided
   * - patched RTL against the ECO's routed netlist (``make equiv-eco-rtl``)
     - EQUIVALENT, 3,130 of 3,130, both revisions
   * - ECO netlist against release 1.0's routed netlist (``make
       equiv-eco-net``)
     - differs at ``u_error_counters.event_seen[1]`` alone, and the other
       6,834 points are proved
   * - release 1.0's RTL against the ECO netlist
     - not equivalent, as it must be

The sign-off command's own ``equiv`` (the routed netlist against
``files.synth``, the patched synthesis) and ``rtl`` (against the patched
RTL) passed in run R-028.

Checklist
---------

The checklist of "Lessons from a third-year engineer's project, part 1: a
first functional ECO", section 7, with the run that answered each item:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - answer
   * - A test in RTL simulation reproduces the request.
     - ``seq_errors``, failing on release 1.0 (``make eco-frozen``) and
       passing on the patched copy (``make eco-sim``), R-025
   * - The affected outputs and bus widths (whole bus or some bits) are
       written down.
     - the scope table above: one bit of ``events``, no bus changes, R-025
   * - A new flip-flop is needed, and spare cells were agreed.
     - no new flip-flop; release 1.0 has no spare cells, so one new cell on
       all layers, R-025
   * - Both RTL and netlist were changed.
     - ``eco/seq_errors.patch`` and ``flow/8_function_eco.tcl``
   * - The change point was traced from a preserved name, such as a
       flip-flop output.
     - from ``event_seen[1]`` and ``waiting``, found by name in the routed
       database
   * - RTL against the pre-layout netlist passed.
     - EQUIVALENT, 3,130 points (above)
   * - Net-to-net equivalence after layout passed.
     - only ``event_seen[1]`` differs, R-026
   * - The function was simulated again, at gate level if possible.
     - the sign-off command's gatesim on the ECO netlist: every run, the
       ``replay`` run's ``seq_errors`` phase among them, 24 of 24 (R-028)
   * - Each round's changes are recorded.
     - this record, and "Unity-RXL integration notes", section "ECO
       history"
