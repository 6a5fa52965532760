R-002 First placement of every level, revision A
================================================

Floorplan, scan swap, global placement, scan stitch and placement of each
level on the netlists of R-001 (descriptor depth 8), timed at the slow corner
with placement parasitics, ideal clocks, 5% OCV and 27 ps of setup
uncertainty, with the boundary budgets of each level's own SDC.

=============  ===========  ======  =======  =========  ===========  ================================
level          die (um)     cells   util.    WNS (ps)   hold (ps)    worst path
=============  ===========  ======  =======  =========  ===========  ================================
rxl_sublink    70 x 92.6    14,824  49.4%    +24        -7           partial CRC to the slice port
rxl_demux      306 x 60     33,861  50.6%    +30        -6           slot free map to free_slot
rxl_top        330 x 176.6  5,623   77.9%    +91        -4           sublink 0 CRC to the remainder
=============  ===========  ======  =======  =========  ===========  ================================

Hold is negative only because no hold repair runs before the clock tree.
The top's utilisation counts the five partitions as blocks. The top ran on a
working copy of its RTL that was committed later with small changes
(``33042b1``).

Every level meets the period at placement, so the plan's pipeline holds at
this stage without RTL changes. The tightest top path is the E10 CRC
combine, 730 ps of 822 ps required, which confirms the split of the check
over E10 and E11 (review R7).

The demux misses its utilisation target: 50.6% against 45%. Its cells take
5,242 um2 against the plan's 4,330 um2 (which included the hold delay
cells), of which scan swap added about 490 um2 and placement buffering
about 390 um2. The descriptor depth of 6 (R-001) removes about 2,000 cells.
The demux floorplan keeps the planned 306 x 60 um, because the block's
outline and the sublink row set it, and the miss stands in
``signoff/pending`` with its figure.

The track count at a bank cut of the demux, printed by its floorplan script
before placement, gives 1,356 free tracks (453 on M6 over the macro and 903
on M4 and M6 in the 26.4 um clear of it) against 1,096 wires (review R4). A
first global route of the placed demux showed no overflow, with its worst
spot at 125% of what detailed routing can fill.

Not run: the clock tree, routing and any sign-off timing.
