R-007 First route of the demux partition and the top
====================================================

Both levels went through the clock tree, routing, the ECO stage and fill of
revision A, on the RTL with the per-partition reset synchronizers. Timing
here is the flow's own, with extracted parasitics of each level, the top's
against the partitions' views. Neither level has had a whole sign-off run
yet.

=============  ======  ======  =========  =========  ========  ======  ========
level          cells   util.   setup SS   TNS SS     hold FF   SLVT    router
=============  ======  ======  =========  =========  ========  ======  ========
rxl_demux      38,174  52.4%   -22.1 ps   -5.6 ns    +1.8 ps   23.6%   0
rxl_top        7,681   78.5%   +3 ps      0          +12 ps    12.8%   0
=============  ======  ======  =========  =========  ========  ======  ========

The ECO stage on the routed demux touched 1,422 nets and brought hold at FF
from -0.2 ps to +1.8 ps, but left setup at SS where it was:

::

    before SS setup -22.1 ps hold 9.3 ps
    before FF setup 39.5 ps hold -0.2 ps
    after SS setup -22.1 ps hold 9.3 ps
    after FF setup 39.4 ps hold 1.8 ps

The demux grew from 31,300 placed cells to 38,174 through the tree, hold
repair at the register files' inputs and timing repair, and its SLVT share
rose to 23.6%, below the limit of 32%. Its utilisation of 52.4% stays above
the target of 45% (listed in ``signoff/pending``). The remaining setup miss
is open: the worst paths have not yet been read and no fix has been put
into a run.

The top's utilisation counts the five partitions as blocks. Its tree was
balanced against the partitions' clock-pin insertion delays from their
views, and all of its own paths meet at SS and FF in both modes.

A run of the sign-off command's timing, electrical, clock, power and IR
checks on the routed demux (``--only slack,electrical,clocks,power,ir``)
gave -19.6 ps of setup at SS in both modes and +0.7 ps of hold at FF:

::

    slack fail setup/func/SS: -0.01958 ns (at least 0), flit_data[71] to
      flit_first[71]$_DFF_P_/D; 568 of 14371 endpoints miss, by 4.65 ns in all
    ir fail drop/VDD: 1.5654 % (at most 1), 11 mV at macro_clock_buffer14772
      (23.868, 2.97)

The setup misses sit on the demux's input port registers, whose paths now
exceed the 150 ps inside the boundary once the clock tree is built. The
static drop of 1.57% on VDD and 1.56% on VSS (limit 1.0%) peaks at the
register files' clock buffers along the south edge, at 169 mW of workload
power. Both stand in ``signoff/pending`` and are the next work on the demux.
