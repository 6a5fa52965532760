R-008 Whole sign-off of the sublink partition with a record
============================================================

The sublink was built again from its committed scripts, from synthesis to
GDS and its three timing views, and went through a whole run of the
sign-off command with ``--record``. The verdict was SIGNOFF PASS. Its RTL is
unchanged since R-006. The only change to its layout scripts is that the
router's own options now come from the tools folder, and its slack and drop
are those of the whole run before it to the tenth of a picosecond and of a
millivolt.

That earlier run, on the same scripts, was open on ``record`` alone, because
it had not been made with ``--record``. This run wrote the sublink's figures
to ``runs/signoff.csv`` and passed every check:

::

    slack        36 of 36 items passed
    ir           drop/VDD 0.87229 % (at most 1), 6.11 mV at macro_clock_buffer853 (9.99, 38.07)
    drc          ran 258 rules; 13674 markers lie in 11 rules that stock blocks break too
    mutants      28 of 30 caught (93%), 18 of 20 in control logic (90%)
    gatesim      24 of 24 items passed
    SIGNOFF PASS rxl_sublink: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  =====================  =====================  ==============
check                  last whole run         this run               limit
=====================  =====================  =====================  ==============
setup, SS, func        +8.2 ps                +8.2 ps                0
hold, FF, func         +1.8 ps                +1.8 ps                0
setup and hold, shift  +8.2 ps and +1.8 ps    +8.2 ps and +1.8 ps    0
static IR drop         0.87%                  0.87% (6.1 mV)         1.0%
router violations      0                      0                      0
DRC, LVS               clean                  clean
utilisation            not recorded           51.5% (16,052 cells)   56% target
record                 no row                 17 figures written
=====================  =====================  =====================  ==============

The worst hold end at FF is the read address of lane 0's register file
(``u_fifo.g_lane[0].read_address[4]`` to ``raddr_in[4]``), and the worst
setup end at SS is ``lane_map[2]`` into its held copy. The outputs leave
their registers no sooner than 24.0 ps after the mean clock arrival at FF
(``output_hold/func/FF``), which the demux's minimum input delay of 20 ps
relies on.

A first run with ``--record`` ended as SIGNOFF FAIL on ``record`` alone. The
command reads ``signoff/pending`` when it starts, and the row that waited for
the record was taken out while that run went on, so the check saw a row with
nothing under it. The run was made again on the same layout with the row
gone, and gave the same figures and the pass above.

Nothing failed in the second run. The record check wrote the figures and had
no earlier row to compare them with. The DRC deck ran on 36 of the die's 70
windows, and the register files are black boxes for DRC and LVS. ASAP7 has
no LVS deck, so LVS traced the metal to the cells' pins and extracted no
device. Power and drop take the register files' power from Liberty and the
specification's 3 mW each.
