R-021 Revision B's flat miss at its cause, and what it set off
================================================================

Trial builds of both revisions, in a scratch checkout with its own build
folder, that decided the three flow changes of commit d84abe8 and the grid
change of commit aae13c7. Each figure
below names the step that read it. Sign-off figures are from ``signoff run
... --only slack,electrical`` on the trial layouts; flat figures from ``make
flat-timing``; the rest from the flow's own reports. Layouts before are
those of runs R-017 to R-019.

Cause
-----

Revision B's flat setup miss (-0.2 ps on ``sw_data[752]``, run R-019) came
from the demux's output edge, not from the top. Timed alone at SS on its
routed layout, every demux output of both revisions left its pin with a slow
edge: up to 200.5 ps in revision A and 189.2 ps in revision B, most of them
driven by INVx1 and INVx2 deep in the block (750 of 965 outputs in revision
A). ``sw_data[752]`` left revision B's demux at 153 ps from an INVx2, and
the top, with 40 ps of the port budget (480 ps outside the demux, 440 ps
outside the block), strung a long-wire buffer, two slew buffers and two
repair buffers (170 ps) over the 6 um to its own pin. In revision A repair
had happened to put a buffer on that one output (85 ps at the pin).

Step 1: every demux output held to 60 ps at its pin
---------------------------------------------------

The demux's flow sets ``set_max_transition 60`` on every output from the
clock tree on (``output_max_transition``). Placement is unchanged, so
utilisation at placement stays as judged.

==============================  ================  ================  ================  ================
figure                          demux A before    demux A after     demux B before    demux B after
==============================  ================  ================  ================  ================
slowest output edge, SS (ps)    200.5             36.6              189.2             37.6
cells routed                    38,497            38,867            37,412            38,324
SLVT share                      28.5%             22.9%             24.6%             23.5%
sign-off setup / hold (ps)      +4.9 / +3.8       +1.1 / +2.6       +6.9 / +4.5       +6.8 / +1.4
flat setup at SS (ps)           +35               +59               -0.2              +59
==============================  ================  ================  ================  ================

It set off the top's hold padding of the reverted trial of run R-019, this
time in revision A: the top's clock-tree stage found 313 hold ends after
setup repair (23 before), put in 286 hold buffers, and the top reached 9,342
cells in the flow's count and 37.4% SLVT, over the 32% share. Revision B's
top took 38 and read 23.6% SLVT. Of the top's hold buffers, 926 of the
routed revision A's fed PHY inputs of the sublinks (621 before), where the
port budget counts from the mean arrival and the sublinks are clocked
after it. Every hold buffer was SLVT, because the flow barred RVT and LVT
buffers from hold repair at every level.

Step 2: the top pads hold with RVT buffers
------------------------------------------

The partitions keep SLVT hold buffers, for their band inputs' narrow
window. The top's PHY inputs have some 350 ps of setup to spare, so the top
bars SLVT and LVT buffers from hold repair (``hold_barred_buffers``) and
its ECO pads with ``BUFx2_ASAP7_75t_R``.

==============================  ===============  ===============  ===============  ===============
figure                          top A, step 1    top A, step 2    top B, step 1    top B, step 2
==============================  ===============  ===============  ===============  ===============
cells (flow's count)            9,342            8,234            8,014            7,804
SLVT share                      37.4%            15.0%            23.6%            14.4%
sign-off setup / hold (ps)      n/a              +143.2 / +6.9    n/a              +114.5 / +7.9
==============================  ===============  ===============  ===============  ===============

Step 3: band inputs padded to the demux's promise
-------------------------------------------------

Flat timing then failed the demux's band-input minimum: the earliest band
input arrived 19.9 ps (revision A) and 17.4 ps (revision B) after the
demux's mean clock arrival, against the 20 ps that the demux was closed
against. Real hold held there (+20 ps and more on every path from a
sublink into the demux), but the promise did not. Traced on revision B's
``flit_data[342]``: the path from ``u_sublink1``'s CRC slice register into
the demux has no top cell at all, and the top's tree clocked ``u_sublink1``
5.5 ps earlier than before. The top's timing reads only the demux's view,
whose hold arcs leave the promise out, so the 21.6 and 22.4 ps of runs R-018
and R-019 had held by the tree's chance.

The demux's fast view session now writes the mean clock arrival at its
registers from its clock pin (114.3 ps in revision A, 108.3 ps in
revision B), and the top's ECO pads each band input whose earliest arrival
at FF, counted from the clock at ``u_demux/core_clk`` plus that mean, is
under 20 ps plus a 2 ps margin: 2 pins in revision A and 14 in revision B,
with one RVT buffer each, and none short after the ECO's second extraction.

=================================  ===============  ===============
flat timing                        revision A       revision B
=================================  ===============  ===============
func setup at SS (ps)              +59              +59
func hold at FF (ps), worst        +2               +2
band inputs, earliest (ps)         21.4             20.6
release, setup / hold (ps)         +186 / +98       +188 / +105
check, setup / hold (ps)           +150 / +46       +140 / +45
verdict                            met              met once the pending row went
=================================  ===============  ===============

The top measures at the demux's pin, and flat timing at the first cell
behind it with the demux's extracted clock tree, so flat timing reads 0.6
to 1.4 ps less than the top's 2 ps margin.

Rebuilding every level at the committed flow (commit e8d3617) gave the
same GDS, byte for byte, at all five layouts. The sublink's GDS is the same
as in runs R-016 to R-020 throughout.

Step 4: a strap pair beside shorter row stubs in the demux
----------------------------------------------------------

A first release run from a clean checkout of commit e22ffa5 rebuilt the same
five layouts, byte for byte, and was stopped once whole sign-off of the
same demux of revision A, run beside it on the trial build, had failed. All
but one check passed there; static IR drop on VSS read 1.20% against 1%,
8.4 mV at ``macro_clock_buffer13471`` (134.9, 2.7). The drop sat on one
row stub beside bank 3's macros, 2.56 um from the halo back to its last
strap, where detailed placement after the new output buffers had set a leaf
clock buffer (BUFx12f) and the macro clock buffer side by side. The grid
added a strap pair only where a row ran on more than half the strap pitch
(2.7 um). Whole sign-off of revision B's demux on the old grid passed
(setup +6.8 ps, hold +1.4 ps).

At 2 um the floorplan adds five more strap pairs in the demux (x = 58.6,
87.6, 134.4, 163.4 and 265.9 um), among them the next two worst places of
the failed run. Utilisation at placement stays at 44.9% (A).

==============================  ================  ================
demux, sign-off ir and slack    revision A        revision B
==============================  ================  ================
static IR drop                  0.54% (3.8 mV)    0.53% (3.7 mV)
setup / hold (ps)               +5.5 / +0.8       +16.5 / +3.0
cells routed (flow's count)     38,289            37,373
SLVT share                      23.1%             21.4%
==============================  ================  ================

The tops rebuilt on these demuxes padded no band input (the earliest now
arrives 26.0 ps and 22.2 ps after the demux's mean), read 10.6% and 21.5%
SLVT, and flat timing read +59 ps of setup and +2 ps of hold in both
revisions, the release paths at +172 and +133 ps, and the check paths at
+156 and +110 ps.

Not run here: whole sign-off of the final layouts, which the release run
(R-022) does.
