R-010 Whole sign-off of the top
===============================

The top was synthesized again from the RTL of commit ``c6c0cbd`` (the east
ports ``tx_slot_credit`` and ``tx_free_slot`` of 9 bits and
``tx_desc_credit`` and ``tx_free_desc`` of 40), laid out to GDS in
revision A against the sublink and demux layouts of R-008 and R-009, and
went through one whole run of the sign-off command with ``--record``. The
verdict was SIGNOFF OPEN: 28 checks passed, and IR drop is open on the
pending list with a reason that starts with ``tool:``.

Layout
------

=========================  ===================================================
item                       figure
=========================  ===================================================
synthesis                  3,507 cells, 926 registers, +110 ps at SS
die, core                  330 x 176.6 um, 57,838 um2
partitions                 44,288 um2 (four sublinks and the demux)
own cells                  8,499 placed, 1,028 um2, SLVT 20.2%
utilisation                78.6% (partitions counted as blocks)
scan chains                0: 637 flops on core_clk, 1: 273 on ring_clk
global route               0 overflow, busiest spot 97% in the band
router                     0 violations, 79,121 um of wire
=========================  ===================================================

The 133 east pins fit the plan's row from 92.0 to 118.0 um at 0.197 um
apart, more than two M4 tracks, so the row kept its span. The ring chain now
ends on ``u_ring.word_is_data`` rather than on a held word. The clock tree
takes the partitions' insertion delays from their views and clocks their
pins early by about that much: at SS the demux pin sees the clock at 64 to
76 ps, the sublink pins at 103 to 136 ps and the top's registers at 230 ps
on average. R-011 gives the mean arrival of each level's registers from
flat timing.

The flow's own timing was judged at each stage, in this layout and in the
day's first one with the M7 straps at 16.2 um (+58 ps of setup and +1.8 ps
of hold after routing). Nothing missed, so no timing fix went into a later
stage, and the ECO stage found nothing to repair:

=============================  ==========  =========  ======
stage                          setup (SS)  hold (FF)  cells
=============================  ==========  =========  ======
placement, ideal clocks        +50.1 ps    +20 ps SS  5,746
clock tree                     +92 ps      +4 ps      6,676
route                          +44.4 ps    +2.9 ps    8,499
ECO                            +44.4 ps    +2.9 ps    8,499
=============================  ==========  =========  ======

Before and after
----------------

=========================  ========================  ==========================
check                      last whole run            this run
=========================  ========================  ==========================
setup, SS, func            +76.5 ps                  +74.4 ps
hold, FF, func             +5.8 ps                   +2.2 ps
crossings                  fail: held word on        pass
                           ``scan_out[1]``
constrained                fail: ``u_ring.word[9]``  pass
                           SI unbounded
IR drop, VDD and VSS       6.33% and 5.68%           4.33% and 3.90% (open,
                                                     ``tool:``)
levels                     fail                      pass
DRC, LVS, router           pass                      pass
verdict                    FAIL                      OPEN
=========================  ========================  ==========================

Setup at SS is set by the north port budget (``u_demux/sw_data[581]`` to
``sw_data[581]``), hold at FF by a PHY input into ``u_sublink3``
(``phy_data[922]``). Shift mode has +5.04 ns of setup and the same hold.
The block's power on the workload is 367.6 mW, of which the partitions
take 364.0 mW (48.9 mW for each sublink and 168.4 mW for the demux, from
their own runs).

IR drop
-------

The sign-off command feeds the top's M7 straps as ideal supplies and gives
each partition the power of its own run. It puts a partition's current on
three nodes of each of its M6 supply straps, at both ends and in the
middle. In the demux these nodes draw 4 to 11 mA each. In our first layout
of the day, with M7 straps every 16.2 um, the middle node lay 5.1 um along
a 0.288 um strap from the nearest of our V6 arrays, and the command read:

::

    fail drop/VDD: 6.3149 % (at most 2), 44.2 mV at u_demux (159, 141.224)
    fail drop/VSS: 5.6646 % (at most 2), 39.7 mV at u_demux (159, 140.84)

The demux really draws its current along its straps, through its own M5
straps. Its own run's IR analysis holds those straps at the supply and
gives the current through every V5 via beneath them, which is where the
demux takes its current from each strap. We put those currents on the demux
straps of the top's grid, with our V6 arrays (six cuts of 8.2 ohm) joining
them to the M7 straps and the kit's 0.38 ohm a square for M6. This model,
with the command's own three nodes a strap instead, gives its figure to
the tenth of a millivolt (44.2 mV, and 30.3 mV for the final layout), so it
holds the same network.

With the currents along the straps, the grid at a 16.2 um pitch still
dropped 16.0 mV (2.28%) on VDD and 15.6 mV (2.22%) on VSS, on the lowest
demux strap, which carries 41 mA where the average is 22. That is a real
miss of the top's 2.0%, so the M7 pitch went to 8.1 um, with 39 pairs from
x = 7.2 um. Every VDD strap of the old plan stays, each VSS strap now runs
0.64 um west of its VDD partner instead of east, and the last pair ends at
316.1 um, so the strip of revision B still holds none. The same model then
gives 7.2 mV (1.03%) on each net. The command reads 4.33% and 3.90% on the
final layout, still at the demux's middle nodes, so the item stays open as
a tool limitation with the model's figures:

::

    fail drop/VDD: 4.3291 % (at most 2), 30.3 mV at u_demux (159, 141.224)
    fail drop/VSS: 3.8951 % (at most 2), 27.3 mV at u_demux (159, 140.84)

The top's own cells drop at most 2.4 mV on VDD and 2.6 mV on VSS, in the
east end of the band. The sublinks' nodes read 3 to 8 mV in the same run.

The model is the project's own check that stands in for the command's
figure (``make top-ir``, which ``make signoff-checks`` runs). It first
rebuilds the command's own figure from the command's injections and fails
when it misses it by more than 5%, so a wrong resistance or cut count is
caught (with two cuts a crossing it read 45.4 mV against 30.3 and failed).
With the demux's currents tripled in a scratch copy of its report, it read
3.09% and failed on the limit. On this layout:

::

    VDD: the command's injections give 30.4 mV in this model, the command reads 30.3 mV
    VDD: 240.6 mA over 11 straps, worst 7.21 mV (1.03%, at most 2.0%) at (36.85, 114.224): pass
    VSS: the command's injections give 27.4 mV in this model, the command reads 27.3 mV
    VSS: 240.6 mA over 11 straps, worst 7.23 mV (1.03%, at most 2.0%) at (197.00, 140.840): pass

What failed or was not checked
------------------------------

* IR drop is open as above. The figure that stands in for it comes from our
  model of the demux straps, not from the sign-off command, and it counts
  only the drop between the M7 straps and the demux's cells.
* The command feeds the M7 straps as ideal supplies. The drop in the GPU's
  grid up to those straps is not part of this figure.
* Timing here is against the partitions' views, as the command does it.
  Flat timing across the levels is in R-011.
* The command ran the DRC deck on 119 of the die's 594 windows, and left
  44,064 markers of rules that stock blocks break too unjudged.
