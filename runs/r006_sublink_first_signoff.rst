R-006 First whole sign-off of the sublink partition
===================================================

The sublink went through the whole flow of revision A (clock tree, route,
ECO, fill, GDS) and one whole run of the sign-off command. The verdict was
FAIL on three checks, with every layout, timing and deck check passing.

=====================  ========================================  ==============
check                  figure                                    limit
=====================  ========================================  ==============
setup, SS, func        +6 ps                                     0
hold, FF, func         +5 ps                                     0
setup and hold, shift  +6 ps and +5 ps                           0
static IR drop         0.98% (6.9 mV)                            1.0%
router violations      0                                         0
DRC                    0 (13,298 markers of stock rules)         0
LVS, grid, macros      pass
utilisation            52.3% (16,330 cells)                      56% target
clock skew             26 ps, latency 146 ps
power (workload)       49.6 mW, of which macros 36.8 mW
coverage               100% of lines and branches
mutants                80% (24 of 30), control 75%               85%, 70%
gate simulation        fail: every run from an all-ones start
record                 error: no row in runs/signoff.csv
=====================  ========================================  ==============

Gate simulation failed on the demux's RTL, which the sublink's
configuration simulates around the sublink netlist:

::

    fails from ones: %Error: rxl_rf128x64.sv:34: Assertion failed in
    rxl_tb.dut.u_demux.g_bank[0].u_bank.u_low.no_collision

From an all-ones start, the register file's enable and address registers
hold ones until the reset reaches them, so the wrapper saw a read and a
write of the same slot before any reset. Each partition now takes its reset
from its own synchronizer in the top, which asserts as soon as
``core_rst_n`` falls, and the wrappers rest their check while the reset
port is low. All twelve runs then passed from an all-ones start in
Verilator, and the sign-off command's gate simulation of the sublink
configuration passed 24 of 24 items (``--only gatesim``, 176 s).

The mutant check draws its mutants inside the sublink alone for this
configuration, and six of them survived, mostly in the aligner's offset
search tree (offsets that the testbench never locked at). The ``realign``
run now sweeps sixteen trainings in which each lane position meets all 64
bit offsets, and makes one lane of every sublink miss the same marker. A
rerun of the check (``--only mutants``) then caught 28 of 30 (93%) and 18 of
20 in control logic. The demux configuration's check went from 27 to 29 of
30 with tests of the same kind. The survivors left change only power or
add macro reads that no output uses: every run passes on copies of the RTL
with each of them put in by hand.

The record check needs a run with ``--record``, which has not been made.
