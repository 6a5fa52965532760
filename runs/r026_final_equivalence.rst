R-026 Final netlists proved against the RTL
===========================================

The sign-off command's rtl check compares each level's final netlist with
the RTL register by register, and what it cannot prove rests on 64 random
runs of 20,000 cycles. In release 1.0 (run R-022) that was the CRC in two
levels: 32 of the sublink's 9,326 compare points (``u_crc.crc[0]`` to
``[31]``, the partial CRC) and 32 of the top's 5,860 in both revisions
(``u_crc_combine.remainder[0]`` to ``[31]``, the combined remainder). The
demux's check was a full proof. CI's own equivalence check proves only the
demux's placed netlist.

``make equiv-final LEVEL=... REV=...`` now proves a level's routed netlist
(``6_final.v``) against its RTL in the same way as CI's check. The reference
is built from the level's file list, the scan outputs are taken off both
designs and scan_en is held at 0, the partitions are black boxes at the top
and the register files are compared at their pins. Both clocks of the top
are listed, and the synthesis stages are given as hints. The libraries hold
RVT, LVT and SLVT, because the layout swaps Vt. The netlist's registers need
not pair with the RTL's: every output and every pin of a partition or
register file must agree on every cycle, for any start state of the netlist
and a start state of the RTL that suits it. A run passes only with exit 0,
every compare point compared and none undecided, within one hour and 12 GB.
Each run starts in an empty ``build/equiv/LEVEL-REV``. The tool is named in
``tools/README.rst``.

Release 1.0
-----------

The five proofs were run one after the other at commit d46b6d6, on the
build folder of the release run, at 23:23 UTC. Their netlists are the
hand-off's of run R-023 (first 16 hex digits of the SHA-256)::

    rxl_sublink/rev_a/6_final.v  d72240a54be86306
    rxl_demux/rev_a/6_final.v    e7f597654d18d345
    rxl_demux/rev_b/6_final.v    fc6920eec9d9ca9c
    rxl_top/rev_a/6_final.v      579904830f9f9ebb
    rxl_top/rev_b/6_final.v      5afaf35e5816647e

Every one passed::

    rxl_sublink rev a: EQUIVALENT (exit 0), 905 of 905 compare points proved (293 outputs, 576 block pins, 36 register inputs), 0 undecided, 2831 registers in the netlist, 4.0 s, 527 MB
    rxl_demux rev a: EQUIVALENT (exit 0), 3352 of 3352 compare points proved (957 outputs, 2044 block pins, 351 register inputs), 0 undecided, 6708 registers in the netlist, 6.8 s, 881 MB
    rxl_demux rev b: EQUIVALENT (exit 0), 3352 of 3352 compare points proved (957 outputs, 2044 block pins, 351 register inputs), 0 undecided, 6708 registers in the netlist, 6.8 s, 896 MB
    rxl_top rev a: EQUIVALENT (exit 0), 3130 of 3130 compare points proved (1055 outputs, 2027 block pins, 48 register inputs), 0 undecided, 942 registers in the netlist, 1.8 s, 401 MB
    rxl_top rev b: EQUIVALENT (exit 0), 3130 of 3130 compare points proved (1055 outputs, 2027 block pins, 48 register inputs), 0 undecided, 942 registers in the netlist, 1.7 s, 403 MB

=======  ========  =======  ==============  =========  =================  ========  ======
level    revision  verdict  points proved   undecided  netlist registers  run time  memory
=======  ========  =======  ==============  =========  =================  ========  ======
sublink  A         pass     905 of 905      0          2,831              4.0 s     527 MB
demux    A         pass     3,352 of 3,352  0          6,708              6.8 s     881 MB
demux    B         pass     3,352 of 3,352  0          6,708              6.8 s     896 MB
top      A         pass     3,130 of 3,130  0          942                1.8 s     401 MB
top      B         pass     3,130 of 3,130  0          942                1.7 s     403 MB
=======  ========  =======  ==============  =========  =================  ========  ======

The compare points are the check's own, counted in the reference: outputs,
pins of the partitions and register files, and register inputs of the RTL.
They are not the sign-off command's points, which take each register's next
state, clock and reset apart. The netlist's registers are its flip-flops and
clock gates (2,819 and 12 in the sublink, 6,591 and 117 in the demux, 926
and 16 in the top). Run time and memory are the check's own figures, four
threads each.

The CRC registers that the rtl check left to random cycles are within
these proofs:

=============  ==========================================  ===================
level          sign-off rtl check (R-022)                  ``make equiv-final``
=============  ==========================================  ===================
sublink        32 of 9,326 points on random cycles         proved
demux A and B  proved                                      proved
top A and B    32 of 5,860 points on random cycles, each   proved
=============  ==========================================  ===================

The check proves them through all they drive, which for the
partial CRC is the sublink's ``crc`` output and for the combined remainder
the top's outputs. One changed gate in the cone of ``u_crc.crc[5]`` and one
in that of ``u_crc_combine.remainder[3]`` were each caught (below).

Without the synthesis stages as hints, the sublink's proof ended with no
answer after 394 s (exit 2), having found no relation between the two
designs' registers, where with them it takes 4 s. The top's passed in 2.3 s
without them. Every run keeps the hints, which guide the search and are not
taken on trust.

Faults
------

``make equiv-faults`` changes one gate in a copy of release 1.0's revision
A netlists, in ``build/equiv/faults``, and runs the proofs on them. It
passes only when each case ends as listed. At commit d46b6d6 it passed in
about two and a half minutes, and it was seen to report a miss when the
sublink's copy was left unchanged.

==============================  =================  ==============================================
changed gate                    target             result
==============================  =================  ==============================================
sublink ``_15739_``, XOR2       ``equiv-final``    fails: ``crc[5]`` differs in the second cycle
demux ``_36092_``, OR2          ``equiv-final``    fails: a register file's write address, cycle 12
top ``_07194_``, AND3           ``equiv-final``    fails: ``ring_out_data[1]`` differs in cycle 35
top ``remap7801``, XOR2         ``equiv-final``    fails: ``tx_accept_seq[0]`` differs in cycle 42
top ``_07194_``, AND3           ``equiv-eco-net``  passes: differs at ``event_seen[1]`` alone
top ``remap7801``, XOR2         ``equiv-eco-net``  fails: ``remainder[3]`` differs, not expected
none (release 1.0's netlist)    ``equiv-eco-net``  fails: ``event_seen[1]`` does not differ
==============================  =================  ==============================================

Each XOR2 became an XNOR2, the OR2 an AND2 and the AND3 an OR3. The
sublink's gate lies in the cone of ``u_crc.crc[5]``, the top's ``_07194_``
feeds ``u_error_counters.event_seen[1]`` alone and ``remap7801`` feeds
``u_crc_combine.remainder[3]`` alone.

The ECO of release 1.1
----------------------

``make equiv-eco REV=a`` (and ``REV=b``) proves the top's ECO netlist
(``build/rxl_top/rev_REV/eco/6_final.v``) in two steps. ``equiv-eco-rtl``
proves it against the patched RTL (``EQUIV_ECO_RTL``, by default the patched
copy's ``build/eco/design.json``) as ``equiv-final`` does. ``equiv-eco-net``
compares it with release 1.0's netlist of the same revision, with the
registers paired by name. A first pass lists every compare point that
differs, and it must find exactly the registers in ``EQUIV_ECO_POINTS``
(``u_error_counters.event_seen[1]``, whose next state the ECO changes) with
none undecided. Those registers then take a constant at D in both netlists,
and the rest must be proved with exit 0. On the copy with ``_07194_``
changed, the first pass listed ``event_seen[1]`` alone and the rest was
proved (6,834 of 6,834 points, 1.1 s)::

    differs: u_error_counters.event_seen[1]
    1 compare points differ, 1 expected, 0 not decided
    ECO rev a against release 1.0 with the listed registers cut: EQUIVALENT (exit 0), 6834 of 6834 compare points proved (1055 outputs, 2027 block pins, 3752 register inputs), 0 undecided, 942 registers in the netlist, 1.1 s, 306 MB

At 23:19 UTC the ECO had not been laid out, so ``make equiv-eco`` failed in
both revisions, as it must, with ``no netlist
build/rxl_top/rev_a/eco/6_final.v`` (and ``rev_b``) from each of its two
steps. The ECO's layouts (one AND gate before ``event_seen[1]``, from the
patch of commit 4a7024b) were written shortly after, and at 23:28 UTC, at
commit acb15d4, both revisions passed. Their netlists are
``d500f343d16311b1`` (A) and ``adc5b2b30c22752a`` (B)::

    ECO rev a: EQUIVALENT (exit 0), 3130 of 3130 compare points proved (1055 outputs, 2027 block pins, 48 register inputs), 0 undecided, 942 registers in the netlist, 2.6 s, 415 MB
    differs: u_error_counters.event_seen[1]
    1 compare points differ, 1 expected, 0 not decided
    ECO rev a against release 1.0 with the listed registers cut: EQUIVALENT (exit 0), 6834 of 6834 compare points proved (1055 outputs, 2027 block pins, 3752 register inputs), 0 undecided, 942 registers in the netlist, 1.0 s, 312 MB
    ECO rev b: EQUIVALENT (exit 0), 3130 of 3130 compare points proved (1055 outputs, 2027 block pins, 48 register inputs), 0 undecided, 942 registers in the netlist, 2.0 s, 396 MB
    differs: u_error_counters.event_seen[1]
    1 compare points differ, 1 expected, 0 not decided
    ECO rev b against release 1.0 with the listed registers cut: EQUIVALENT (exit 0), 6834 of 6834 compare points proved (1055 outputs, 2027 block pins, 3752 register inputs), 0 undecided, 942 registers in the netlist, 1.1 s, 325 MB

=========  ===============================  ======================================  ============
revision   against the patched RTL          against release 1.0's netlist           proof times
=========  ===============================  ======================================  ============
A          3,130 of 3,130, 0 undecided      differs at ``event_seen[1]`` alone,     2.6 s, 1.0 s
                                            6,834 of 6,834 proved after the cut
B          3,130 of 3,130, 0 undecided      the same                                2.0 s, 1.1 s
=========  ===============================  ======================================  ============

The proof against the patched RTL takes the patched synthesis's stages as
hints. With release 1.0's it passed as well, in 32 s. The same ECO netlist
of revision A against release 1.0's RTL fails, as it must: the outputs
differ at ``ring_out_data[0]`` in cycle 56.

Sign-off checks
---------------

``make signoff-checks`` now runs the five ``equiv-final`` proofs and both
``equiv-eco`` runs after its other checks, and fails if any of them fails.
The ECO's two runs fail wherever the ECO's netlists and the patched
synthesis do not exist yet. The whole target was not run here: its seven
new steps were run one by one with the same commands.

Not checked
-----------

* The proofs hold with scan_en at 0. Shift is checked by ``make scan-shift``.
* With two clocks, the top's proof does not look for glitches on clocks and
  resets. Crossings are the sign-off command's.
* The ECO's net-to-net proof can cut only registers, so an ECO that changes
  an output or a partition pin needs another way.
* The faults are in revision A only.
