R-009 Whole sign-off of the demux partition
===========================================

The demux was synthesized again from the RTL with the wider credit totals
(``free_slot`` of 9 bits and ``free_desc`` of 40), taken to GDS and its three
timing views, and went through one whole run of the sign-off command with
``--record``. The verdict was SIGNOFF PASS, with every layout, timing and
deck check passing and nothing left open for the demux.

The last whole run before this one failed on setup at SS and on IR drop.
The band inputs had a minimum input delay of 0 ps, which left about 20 ps
between setup at SS and hold at FF for the input registers. Hold repair
after the clock tree padded those paths, and 104 of them then missed setup
by up to 7.7 ps. The drop of 1.44% peaked in
rows that end at a register file's halo, where the core straps stop: at
bank 0 and bank 5 such a row ran 5.1 um past its last strap.

Four changes went into this run.

* The band inputs (``rst_n`` and ``flit_*``) now have a minimum input delay
  of 20 ps in both modes. The fastest register that can drive them, an SLVT
  scan flop with its output inverter, takes 24 ps at FF with the early
  derate, and the sublink's outputs leave no sooner than 24.0 ps after its
  mean clock arrival (R-008). The port budgets in the demux's sign-off
  configuration take the same 20 ps. The top must hold every band path into
  the demux to at least 20 ps after the demux's mean clock arrival at FF.
* The floorplan adds a strap pair of the core's kind wherever a row runs
  more than half the strap pitch (2.7 um) past its last strap towards a
  halo. The places come from the macros' outlines, and the pair stands a
  third of the way back from the halo, which balances the open row end
  against the span between the two straps. Four pairs were added, at
  x = 11.7, 22.8, 199.2 and 210.3 um.
* The pin plan carries the wider ``free_slot`` and ``free_desc`` on the
  south edge, within the same 264 to 284 um span.
* The ECO pads hold to 6 ps instead of 2 ps. On a first layout of this
  round, from the RTL before the change, the flow read +2.2 ps of hold at
  FF into a register file's write data where sign-off read -1.0 ps, because
  the flow's fast corner times the register file's own clock buffer a few
  picoseconds faster. The ECO touched 113 nets.

::

    slack  setup/func/SS pass 0.003138 ns (at least 0), flit_data[74] to flit_first[74]$_DFF_P_/D
    slack  hold/func/FF pass 0.003348 ns (at least 0), flit_second[320]$_DFF_P_/QN to g_bank[0].u_bank.write_data[6]$_DFF_P_/SI
    ir     drop/VDD pass 0.70443 % (at most 1), 4.93 mV at macro_clock_buffer13862 (134.892, 2.97)
    ir     drop/VSS pass 0.74514 % (at most 1), 5.22 mV at hold19354 (134.919, 2.7)
    SIGNOFF PASS rxl_demux-a: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  =====================  =====================  ==============
check                  last whole run         this run               limit
=====================  =====================  =====================  ==============
setup, SS, func        -7.7 ps (104 ends)     +3.1 ps                0
hold, FF, func         -0.6 ps                +3.3 ps                0
setup and hold, shift  as in func             +3.1 ps and +3.3 ps    0
static IR drop         1.44% VDD, 1.43% VSS   0.70% VDD, 0.75% VSS   1.0%
router violations      0                      0                      0
DRC, LVS               clean                  clean
utilisation, routed    52.4% (R-007)          52.2% (37,335 cells)   45% target
SLVT share             23.6% (R-007)          22.5%                  32%
=====================  =====================  =====================  ==============

The worst drop is now at bank 3's east side, in a row that runs 2.5 um past
its strap, just under the bound that adds one. Power on the workload was
168.4 mW, of which the register files take 145.2 mW.

Nothing failed. The record check had no earlier row to compare with, so
this run wrote the first one. The DRC deck ran on 38 of the die's 186
windows, the register files are black boxes for DRC and LVS, and ASAP7 has
no LVS deck, so LVS traced the metal to the cells' pins and extracted no
device. Power and drop take the register files' power from Liberty and the
specification's 4 mW each. The 20 ps minimum at the band inputs is the
demux's side of the budget only; the top's flat timing has not been run
against it yet.
