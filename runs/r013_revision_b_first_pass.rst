R-013 Revision B, first pass through the layout
===============================================

The demux and the top of revision B were laid out to GDS with the committed
flow scripts and settings, from revision A's scan-inserted netlists, and each
went through one whole run of the sign-off command with ``--record``. Both
runs are SIGNOFF FAIL. Every layout, timing and deck check passes at both
levels, the top's IR drop aside, which stays open on its tool row, but the
frozen check finds that setup repair rebuilt some logic, so
revision B's netlists are not revision A's as R8 of the design review asks.
The sublinks were not touched: revision B places revision A's layout.

The runs were, in order: ``make place``, ``make congestion``, ``make cts``,
``make route``, ``make eco``, ``make gds`` and ``make views`` with
``LEVEL=rxl_demux REV=b PNR_THREADS=4``, then the same to GDS for
``LEVEL=rxl_top``, then ``signoff run signoff/rxl_demux.toml -D rev=b
--record`` and the same for the top. Each level took under eight minutes to
GDS. Before each top stage we compared the checksum that every stage of
revision A and of the sublink would write with the one on disk, and all were
unchanged, so none of them ran again. ``make -n`` can't show this, because
every checksum rule depends on a forced target and a dry run therefore lists
every stage of every level.

Demux partition
---------------

The scan swap found nothing to swap and the stitch kept the chains of the
netlist it read:

::

    scan swap: 0 flops swapped, 0 left unscanned
    scan stitch: every scan flop is on a chain already
    free M4 and M6 tracks: 453 over the macro, 905 in 26.4 um clear of it (34.3 per um), 1358 in all against 1096 wires

The placed demux holds the same 4,873 um2 of cells as revision A's, now in
a core of 16,747 um2, which gives 52.6% against the specification's 48%.
The specification's figure rests on the planned 4,330 um2 of cells, and the
outline is fixed by the strip, so no setting brings it to 48%. The first
global route of the placement had no overflow, with its tightest spot at
121% of what detailed routing can fill and 8.4% of the die above 100%
(revision A's route: 120% and 13.1%).

=========================  ========  ========  =========  =======  ======
stage (flow's timing)      setup SS  TNS SS    hold FF    cells    util.
=========================  ========  ========  =========  =======  ======
placement, ideal clocks    +14 ps    0         +14 ps SS  31,113   52.6%
clock tree                 -15.3 ps  -105 ps   0 ps       37,125   55.9%
route                      -4.1 ps   -20 ps    +0.8 ps    37,542   56.1%
ECO                        +0.0 ps   0         +6.1 ps    37,621   56.1%
=========================  ========  ========  =========  =======  ======

The misses after the tree and the route are band inputs padded for hold past
their setup (``flit_data[514]`` through three hold buffers to
``flit_first[514]``), which the ECO stage takes back as in revision A. The
router left no violation and the global route no overflow.

Top
---

The top placed at 79.2% with +77 ps of setup at ideal clocks and +20 ps of
hold at SS, and its first global route had no overflow (tightest spot 104%). The
tree gave +64 ps and +5 ps, the route +76 ps and +3.5 ps at FF with no
router violation, and the ECO stage found nothing to repair. It has 7,919
cells of its own against revision A's 8,499, in a die 13.2 um narrower.

Sign-off
--------

==========================  ===================  ===================  ===================  ===================
check                       demux, revision A    demux, revision B    top, revision A      top, revision B
==========================  ===================  ===================  ===================  ===================
setup, SS, func             +3.1 ps              +0.3 ps              +74.4 ps             +106.7 ps
hold, FF, func              +3.3 ps              +4.8 ps              +2.2 ps              +4.4 ps
static IR drop, VDD, VSS    0.70%, 0.75%         0.69%, 0.79%         4.33%, 3.90% (open)  4.63%, 2.87% (open)
own IR check (top-ir)       n/a                  n/a                  1.03%, 1.03%         1.04%, 1.02%
utilisation, routed         52.2%                56.1%                78.6%                79.6%
DRC, LVS, router            clean                clean                clean                clean
frozen                      n/a                  fail, 391 changes    n/a                  fail, 144 changes
levels                      n/a                  n/a                  pass                 fail (demux)
verdict                     PASS (R-009)         FAIL                 OPEN (R-010)         FAIL
==========================  ===================  ===================  ===================  ===================

The demux's setup at SS is set by ``flit_data[627]`` into
``flit_first[627]``, with 0.3 ps to spare. The top's IR drop is open on the
existing ``tool:`` row, and the own check that stands in for it reads 1.04%
on VDD and 1.02% on VSS for this layout.

Frozen logic
------------

The frozen check compares each level's final netlist with revision A's
scan-inserted netlist, keeping ports and logic:

::

    fail logic: 391 changes: g_bank[0].u_bank.read_slot[0] (its logic differs from remap14216.Y on), ...
    fail logic: 144 changes: u_crc_combine.remainder[0] (its logic differs from remap9188.Y on), ...

The ``remap`` cells come from setup repair, which rebuilds cones of logic
where sizing and buffering fall short. The stage logs count 28 rebuilt cones
in the demux's clock tree stage and 2 in its route stage, and 43 in the
top's clock tree stage. The function is the same, and the equivalence checks
pass, but the frozen logic rule allows only sizes, buffers, inverter pairs,
clones and pin swaps. Revision A's sublink and top had cones rebuilt too,
which does no harm there, as nothing is frozen in revision A.

In a scratch copy of the flow, outside the project, we gave every
``repair_timing -setup`` call of the clock tree, route and ECO stages the
repair option that rebuilds no logic, and ran both levels again from their
placements. Neither layout had a ``remap`` cell, the frozen check
passed on both, and the flow's timing did not move: the demux ended at
+0.0 ps of setup at SS and +6.1 ps of hold at FF after the ECO, and the
top at +76 ps and +3 ps. To bring this into the flow, setup repair needs an
option list that stays empty for revision A and holds that option for
revision B, expanded on every setup repair call. The option list and the
calls are inputs of every stage of revision A, so taking the change in means
running revision A's stages again and showing that their layouts are
unchanged.

Own checks
----------

``make pin-compare`` reads both tops' DEFs. It passed: 89 west, 914 north
and 1,030 south pins in the same place and layer, the 133 east pins moved
13.2 um west in the same order, and the M7 supply pins identical in both
revisions, with no supply shape east of 316.13 um. ``make sublink-gds``
passed: the sublink cell has the same content in its own GDS and in both
tops' GDS, and the same four placements. It failed on each of these bad
inputs, made in a scratch folder:

=================================================  ===============================================
bad input                                          result
=================================================  ===============================================
one west pin moved one M4 track up                 FAIL, ``west pin ring_clk moved``
two east pins swapped                              FAIL, order changes at the first east pin
one east pin left on the old edge                  FAIL, off the new east edge
one M7 supply shape taken off, or moved 64 nm      FAIL, shapes of revision A missing
a pin line it cannot read, a missing DEF           FAIL
one wire in the sublink moved 1 nm in a top's GDS  FAIL, the sublink differs from its own GDS
one sublink placement moved 1 nm                   FAIL, the sublink is placed differently
a missing GDS                                      FAIL
=================================================  ===============================================

Both checks need both revisions' tops, so ``make signoff-checks`` runs them
and fails until revision B is laid out.

What failed or was not checked
------------------------------

* Frozen logic fails at both levels, and with it the top's levels check.
* Flat timing of revision B (``make flat-timing REV=b``, output kept apart
  from revision A's) misses hold at FF by 1.2 ps, from the PHY pin
  ``phy_data[843]`` into ``u_sublink3``, where the top's own run reads
  +4.4 ps against the sublink's view. Setup has +68 ps.
* The demux's scan shift with revision A's chain table on revision B's
  routed netlist passed for all eight chains. The top's scan shift in
  revision B was not run, as the check reads revision A's partition
  netlists.
* The demux's utilisation stays above 48%, as listed in ``signoff/pending``.
* The demux's setup margin at SS is 0.3 ps, so a run with the repair change
  above may read slightly either side of zero.
