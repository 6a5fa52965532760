R-027 Scan shift timing behind the clock gates
==============================================

Release 1.0 listed a weakness found by reasoning: in shift mode OpenSTA
passes no rising core_clk edge through some clock gates. A posedge register
behind such a gate then has no shift check at all, and the chain links into
and out of it (Q to the next flop's SI, the usual hold-critical path) are
not timed. Func mode doesn't time them either, because ``scan_en`` is 0
there. This run finds the cause, counts what was untimed, and changes the
shift constraints so that every link is timed.

Cause
-----

Every clock gate is the kit's ``ICGx1_ASAP7_75t_R`` (``ICGx2`` to ``x4`` after
sizing), whose Liberty has three timing arcs from CLK to GCLK::

    timing_type : combinational_fall;  when : "(ENA) + (!ENA * SE)";   cell_fall only
    timing_type : combinational_fall;  when : "(!ENA * !SE)";          cell_fall only
    timing_sense : positive_unate;     (no when)                       cell_rise and cell_fall

OpenSTA drops an arc without a condition while another arc between the same
two pins has a condition that the case analysis makes true. The shift
constraints of release 1.0 held ``scan_en`` at 1 on its port, so every
gate's SE was 1, the condition ``(ENA) + (!ENA * SE)`` was true, and the
unconditional arc went. It is the only arc with a rising edge, so GCLK
carried falling edges alone. A gate whose ENA is held at 1 would lose its
rising edge the same way. No gate here has a constant ENA.

Not every timer is affected. The router's timer passes the rising edge
whatever SE holds (a rising arrival of 77 ps at the sublink's
``g_lane[0].u_aligner.u_word_gate.u_icg/GCLK`` with ``scan_en`` held), so
the layout flow's hold repair in shift saw every link. The sign-off command
times with its own copies of the sequential Liberty files, in which the
``when`` of the first arc is removed, so its shift runs of release 1.0
timed every link too. Its R-022 runs hold a shift hold slack at FF for all
2,819 SI pins of the sublink, all 6,591 of each demux and all 910 of each
top. OpenSTA with the kit's own Liberty, which an integrator's timer reads
from the hand-off, is the case that lost them.

Counts with release 1.0's constraints
-------------------------------------

``make shift-links`` times the routed netlists in OpenSTA at FF with the
kit's Liberty and the sign-off run's FF parasitics. The top is timed with
both partitions' netlists as hierarchy, so that a link across a partition's
edge meets the partition's flop. The rows below are the release 1.0
layouts (R-022) with ``SHIFT_LINKS_TOP=`` and
``SHIFT_LINKS_SDC=constraints/release_1_0``.

==============================  =======  ==================  =======  ============  ==========
level                           flops    rising edge, none   links    hold checks   untimed
==============================  =======  ==================  =======  ============  ==========
rxl_sublink                     2,819    450, 2,369          2,819    383           2,436
rxl_demux, A and B              6,591    3,087, 3,504        6,591    2,585         4,006
rxl_top own flops, A and B      910      381, 529            910      291           619
flat top, A and B               18,777   5,268, 13,509       18,777   4,408         14,369
==============================  =======  ==================  =======  ============  ==========

Every hold check that did exist was between rising edges. The check fails
on these constraints, which is the bad input it is seen to fail on.

Fix
---

The shift constraints of every level no longer hold ``scan_en`` at the
port. They follow its net through the port's buffers and inverters and hold
each load at its value, except the clock gates' SE pins. The gate is open
in shift either way, so leaving SE free removes no real behaviour, and the
reason is written beside the case analysis in each shift SDC. The register
files' enable gates stay held, so nothing that was held in 1.0 is timed
now, and the only new checks are the gates' own SE checks from the
``scan_en`` port (at least 151 ps of hold at FF in the sublink).

With these constraints every flop has a rising edge and every link has a
hold check:

==============================  =======  ===========  =======================================
level                           links    untimed      worst link hold at FF (ps)
==============================  =======  ===========  =======================================
rxl_sublink                     2,819    0            +4.48
rxl_demux, revision A           6,591    0            +1.84 (``flit_first[810]``)
rxl_demux, revision B           6,591    0            +4.42
rxl_top own flops, revision A   910      0            +6.76
rxl_top own flops, revision B   910      0            +6.39
==============================  =======  ===========  =======================================

These are the figures that the sign-off command's R-022 runs give for the
same SI pins (4.479, 1.843, 4.435, 6.763 and 6.391 ps), so no hold miss
hides behind a gate and no layout needs a fix. The port-budget mean
arrival in shift now counts every register in OpenSTA as well.

The sign-off command's timing group on the sublink with the new
constraints (``signoff run signoff/rxl_sublink.toml --only timing``) passed
with the same figures as R-022 (setup +4.7 ps, hold +1.1 ps), with the
gates' SE checks added.

What the layouts keep
---------------------

The layout flow reads the constraints that laid out release 1.0, in
``constraints/release_1_0``, so that make rebuilds release 1.0's databases
byte for byte. A trial of the new constraints in the flow (the sublink,
5_cts onwards) changed its clock tree and repair (hold at FF 1.7 ps against
1.9 ps before the ECO stage), because the tree builder and repair then see
the gates' SE checks. As the router's timer already timed every link, the
new constraints would add nothing to the flow's repair, so the layouts keep
the old ones. Sign-off, the hand-off's stand-alone SDCs and the flat timing
read the new ones.

``make signoff-checks`` now runs ``shift-links`` on the sublink, both
demuxes and both flat tops of release 1.1 (the tops after the functional
ECO).
