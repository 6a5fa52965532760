R-014 Revision B with revision A's logic kept
=============================================

R-013 left both levels of revision B failing the frozen check, because
setup repair rebuilt cones of logic (30 in the demux, 43 in the top). The
setup repair of revision B now only sizes and buffers, through an option
list that is empty for revision A. The same scripts also pad hold at the
top's ECO to 8 ps in revision B, because R-013's flat timing read -1.2 ps of
hold at FF on PHY inputs into ``u_sublink3`` where the top's own timing read
+4.4 ps.

Those files are inputs of every stage of revision A, so revision A was laid
out again with them. Its DEF, GDS, netlist and SPEF came out byte-identical
at every level, so the runs R-008 to R-010 still hold for it.

Demux
-----

The first run on the new scripts passed the frozen check (ports and logic)
and missed setup by 0.015 ps on one band input. The ECO then got a setup
margin of 5 ps in revision B, but its repair could not reach it, ended
worse and was taken back, so the second run missed by the same amount:

::

    fail setup/func/SS: -1.6e-05 ns (at least 0), flit_data[486] to flit_first[486]$_DFF_P_/D;
      1 of 14389 endpoints miss, by 1.6e-05 ns in all

The input budget counts from the mean clock arrival, 177 ps, but this
register's clock arrives at 154 ps, 23 ps earlier, and two hold buffers
stand on the path for the 20 ps minimum, one of them an RVT ``BUFx4`` at
39 ps. A fix needs a targeted
change of that buffer, or of the port registers' clock, and was not tried.

=========================  ==================  ==================
demux, revision B          R-013               this run
=========================  ==================  ==================
frozen                     fail: 391 changes   pass
setup, SS                  +0.3 ps             -0.016 ps (fail)
hold, FF                   +4.8 ps             +3.9 ps
utilisation, routed        56.1%               56.1% (target 48%)
IR drop                    0.69%, 0.79%        0.67%, 0.71%
verdict                    FAIL                FAIL (slack)
=========================  ==================  ==================

Top
---

The top's setup repair rebuilt no logic (no ``remap`` cell in the netlist).
Its layout reached GDS with 7,800 cells of its own (79.5%, SLVT 18.8%). The
project's checks on it:

* flat timing of revision B: met in every session, +100 ps of setup at SS
  and +2 ps of hold at FF (R-013 read -1.2 ps);
* the pin comparison: every west, north, south and M7 supply pin in place,
  and the 133 east pins 13.2 um west in the same order;
* the sublink's layout identity: the same cell content in both tops and in
  its own GDS, placed four times alike.

The top's whole sign-off run of revision B, with ``--record``, ended
SIGNOFF OPEN with 28 checks passed: frozen (ports and logic), slack (+128 ps
of setup at SS on the north budget, +6.7 ps of hold at FF), DRC, LVS and
the rest. Two items are open on the pending list. IR drop is open on its
tool row, with 4.63% and 2.87% by the command and 1.04% and 1.03% by
``make top-ir REV=b``. ``levels`` is open because the demux's run of
revision B fails.

Not run on revision B: the top's scan shift, whose bench reads revision A's
partition netlists, and the demux's targets script.
