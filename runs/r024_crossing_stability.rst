R-024 Stability of the held words at the crossings
==================================================

The two domains meet in two handshakes, and each carries a held word that
the sign-off command's crossing check takes as qualified. It judges only
the structure (a clock gate opened by a synchronized request or
acknowledge) and leaves the word's stability to the bench, which did not
check it. That is why the mutant at ``rtl/rxl_error_counters.sv:50``
(``!snapshot_request`` held at 1 in ``snapshot_take``) survived since
R-005, whose reason for letting it stand was wrong (see the corrected
R-005).

We added ``tb/rxl_crossing_checks.sv``, which binds two small checks into
the RTL's modules. On the side that holds the word, the word may not change
at any edge after which its handshake is up. On the side that copies it,
the word may not change from the edge at which the synchronizer's first
stage took the qualifying signal up to the copy, the copy's own time step
included. The four held words of the pull are the lane maps, the two grants
and the replay timeout.

==================================  =====================  =====================================  ==========================================
held word                           direction              held while                             copied when
==================================  =====================  =====================================  ==========================================
``u_error_counters.snapshot``       core to ring           ``snapshot_request`` is high (core)    ``snapshot_copy`` in ``u_ring`` (ring_clk)
``u_ring.held_*`` (four words)      ring to core           ``config_idle`` is low (ring)          ``take`` in ``u_link_train`` (core_clk)
==================================  =====================  =====================================  ==========================================

Each check prints one line at the first handshake it judges, so a log
shows that it ran. Every run of ``make sim`` and ``make sim-poppy`` shows
all seven lines, the first between 120 and 160 ns.

Results
-------

With the RTL unchanged, every run passes in both simulators, at commit
``0f0fcc1``. ``make sim`` took 20.3 s for the twelve runs (20.0 s without
the checks) and 3 min 19 s with the build. ``make sim-poppy`` took 8.4 s.

For the failing case a copy of the RTL outside the repository had that one
line changed to ``assign snapshot_take = 1'b1 && ring_idle_sync;``, and the
same targets were run on it with ``SIM_FILE_LIST`` pointing at the copy.
All twelve runs failed in both simulators, each on the first counter step
inside a handshake, for example in ``workload``::

    [507000] %Error: rxl_crossing_checks.sv:22: Assertion failed in rxl_tb.dut.u_error_counters.snapshot_hold:
        u_error_counters.snapshot changed at 507.048 ns while its handshake was up

The earliest was ``replay_latency`` at 499.056 ns and the latest ``ring`` at
1,714.728 ns. The ring's side fails as well once it gets the chance (the
four-state simulator goes on after an error)::

    ERROR: tb/rxl_crossing_checks.sv:72: u_error_counters.snapshot at the ring changed at 564.324 ns,
        after the synchronizer took its qualifier at 545.000 ns and before the copy at 565.000 ns

The sign-off command
--------------------

The checks cannot count in the sign-off command's figures. With the file in
the bench list of ``design.json``, its design check failed
(``bench/inside: 7 places where the bench reaches inside the design``), so
the file was taken out of that list again (commit ``c1905b7``). It stays in
the simulator targets. The same run's mutant check still found mutant 23 a
survivor, and its log has no line from the checks. That check simulates
the design as one flattened netlist, in which none of the bound modules is
instantiated, so a bound check never sees a mutant. The gate-level runs
build the bench the same way and do not see the checks either.

=================================  ====================  ====================  ===============================
figure (top, revision A)           release 1.0           this run              run
=================================  ====================  ====================  ===============================
mutants caught, all                29 of 30              29 of 30 (23 left)    R-022; this run, at ``0f0fcc1``
mutants caught, control            19 of 20              19 of 20 (109 left)   R-022; this run, at ``0f0fcc1``
coverage, lines and branches       100%, 100%            100%, 100%            R-022; this run, at ``0f0fcc1``
design and bench checks            pass                  pass                  R-022; at ``c1905b7``
runs failing on mutant 23          none                  12 of 12 in each      ``make sim``, ``make sim-poppy``
                                                         simulator             on the mutated copy
=================================  ====================  ====================  ===============================

The runs of this record were::

    signoff run signoff/rxl_top.toml -j 4 --only design,bench,coverage,mutants --out OUT    # at 0f0fcc1, 8 min 14 s
    signoff run signoff/rxl_top.toml -j 4 --only design,bench --out OUT                     # at c1905b7, 1 min 31 s
    make sim SIM_DIR=DIR
    make sim-poppy SIM_DIR=DIR
    make sim SIM_DIR=DIR SIM_FILE_LIST=COPY/top.f
    make sim-poppy SIM_DIR=DIR SIM_FILE_LIST=COPY/top.f

In the first, the bench check took 119 s, coverage 121 s and mutants 492 s,
as in R-012 (492 s). The checks add nothing to CI's time, because CI runs
the bench only through the sign-off command.

Not checked
-----------

CI does not run ``make sim``, so the checks run only when someone runs the
simulator targets. The mutant at ``rtl/rxl_error_counters.sv:50`` stays a
survivor of the sign-off command's mutant check. The partitions' benches
do not load the file. Whether some run lands a core reset inside a snapshot
handshake, where the request falls without an acknowledge and only the
ring's side judges the copy, was not measured.
