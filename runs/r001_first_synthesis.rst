R-001 First synthesis of every level
====================================

Synthesis of the first complete RTL at the slow corner (RVT and LVT cells,
registers kept, instantiated clock gates kept), with the demux partition at
a descriptor depth of 8, commit ``f16bc30``. The cell counts decide the
descriptor depth and correct the planned sizes.

=============  =========  ============  ==========  ============================
level          planned    measured      registers   worst path, synthesis timing
=============  =========  ============  ==========  ============================
rxl_sublink    18,000     14,140        2,817       -11 ps, lane offset to block
rxl_demux      24,000     30,530        6,886       -37 ps, slot free to free_slot
rxl_top        12,000     3,299         915         +1 ps, replay timer
=============  =========  ============  ==========  ============================

The demux partition was also synthesized at each end of the accepted range
of descriptor depths (its own scratch runs, same libraries):

=============  ======  ======
depth          cells   flops
=============  ======  ======
6              27,766  6,500
8              29,742  6,806
12             33,227  7,418
=============  ======  ======

Decision: the descriptor depth is set to 6, the value in the accepted range
of 6 to 12 that brings the demux nearest the planned 24,000 cells. The demux
still lands about 16% above the plan, because each of the seven banks keeps
three 128-bit data stages (the write address can only be chosen once the
previous flit's accept is known) and the eight queues each take up to seven
writes a cycle. The top's own logic is about a quarter of the plan's
estimate, and the sublink about 80%. The specification's size table carries
these figures. No function was added or cut to move them.

The synthesis timing estimate leaves the worst sublink and demux paths a
few tens of picoseconds short before buffering, which the placement run
(R-002) shows to be repaired.
