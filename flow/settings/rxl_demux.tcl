# Demux partition

# Outline
# Revision B gives up 21 um on the east side. Banks, their macros and the
# switch pins keep their places, so only the east end logic moves.
# The height is set by utilisation: 242 rows (65.34 um) leave a core of 238
# rows, which the placed cells, taps and register files (about 8,820 um2)
# fill to 45% at 306 um and to 48% at 285 um, and 306 x 65.34 um stays under
# the 20,200 um2 ceiling. The bank cut then has about 1,460 free tracks.
set width [dict get {a 306.0 b 285.0} $rev]
set die_area [list 0 0 $width 65.34]
# Two rows from the north and south edges, so that the vias of the outer
# rails keep clear of the M5 pins on those edges. With one row the bottom
# rail gets no strap at all, and the top straps end too close to the pins.
set core_space {0.54 0.54 0.216 0.216}
set target_utilisation [dict get {a 45 b 48} $rev]

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_ns M5
set pin_layer_ew M4
set supply_pin_layer M6

# Macros
# Bank b (sector b) sits above sublink b/2 of the top, so its span starts at
# 76*(b/2) + 35*(b%2). Its two macros face each other across the bank's write
# and read registers: bits 63:0 on the west in R180, bits 127:64 on the east
# in MX, both with the read data pins at the north end, next to the crossbar.
set macro_master fakeregfile_128x64
# The pins of this register file lie 0.024 um from supply bars that start
# 0.048 um inside its edge, so every one is reached straight along M4. A
# halo of 2.16 um keeps cells, and the wires to their pins, out of the
# strip in front of the pins.
set macro_halo {2.16 0.54}
# M5 kept clear from 0.024 to 0.1 um inside each pin edge
set macro_pin_strip {0.024 0.1}
set macro_places {}
foreach bank {0 1 2 3 4 5 6} {
  set span [expr {76.0 * ($bank / 2) + 35.0 * ($bank % 2)}]
  set west [expr {$bank % 2 ? $span : $span + 0.216}]
  set east [expr {$bank % 2 ? $span + 35.0 - 0.216 - 8.36 : $span + 35.0 - 8.36}]
  lappend macro_places "*g_bank?$bank?*u_low*" $west [lindex $core_space 0] R180
  lappend macro_places "*g_bank?$bank?*u_high*" $east [lindex $core_space 0] MX
}

# Pins
# flit_data sector b lies straight above the slice pins of its sublink, and
# sw_data sector j above bank j. The clock and the control pins sit over the
# channel between sublinks 1 and 2, where the top's clock trunk rises.
set pin_rows {}
foreach bank {0 1 2 3 4 5 6} {
  set span [expr {76.0 * ($bank / 2) + 35.0 * ($bank % 2)}]
  set low [expr {$bank * 128}]
  set high [expr {$low + 127}]
  lappend pin_rows south [expr {$span + ($bank % 2 ? 5.0 : 1.0)}] [expr {$span + ($bank % 2 ? 34.0 : 30.0)}] [list "flit_data\[$low:$high\]"]
  lappend pin_rows north [expr {$span + 1.0}] [expr {$span + 34.0}] [list "sw_data\[$low:$high\]"]
}
lappend pin_rows south 146.0 152.0 {flit_valid flit_accept flit_hmask[0:6] flit_vmask[0:6] core_clk rst_n scan_en scan_in[0:7] scan_out[0:7]}
lappend pin_rows south 264.0 284.0 {free_slot[0:8] free_desc[0:39] err_slot err_desc err_credit}
lappend pin_rows north 264.0 284.0 {sw_valid sw_vc[0:2] sw_sop sw_eop sw_count[0:2] sw_credit[0:7]}

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
# Seven pairs over each register file, centred on its 8.36 um width and 0.78 um
# clear of both edges.
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.78 number_of_straps 7}
# A row that runs on for more than 2 um past its last strap towards a halo
# gets a strap pair of its own there. Half the strap pitch (2.7 um) left a
# 2.56 um stub beside bank 3's macros where a leaf clock buffer and a macro
# clock buffer came to stand side by side, 1.20% on VSS (run R-021).
set halo_strap_reach 2.0

# Taps
set tap_distance 25

# Placement
set place_density 0.6

# Bank cut for the track count, through the middle of bank 3's west macro
set track_cut_x [expr {76.0 + 35.0 + 4.18}]
set track_need 1096

# Scan chains: index and clock
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk}
set scan_max_flops 1000
set scan_band 10.8
set sync_first_stage {*sync*stage1*}
set chain_end_avoid {}

# Clock tree
# A BUFx12-class SLVT tree on M4 to M6, priced as M5 wire. The skew bound keeps the
# port registers near the mean arrival that the port budgets count from.
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_masters $macro_master
# Two clock pins of 25 fF need no BUFx12f, and the drop of the supply at the
# register files' own clock buffers was the worst in the block.
set macro_clock_buffer BUFx4f_ASAP7_75t_SL
set macro_clock_lead 1

# Timing repair
set setup_margin 15
set hold_margin 4
set port_buffer BUFx2_ASAP7_75t_SL
# Transition at every output pin (ps), from the clock tree on
# The top's share of the north port budget is 40 ps (480 ps of the demux
# against 440 ps of the top), which a chain of repair buffers behind a slow
# edge does not meet: in run R-019 the demux of revision B drove sw_data[752]
# with 153 ps at its pin, and the top strung five buffers (170 ps) over 6 um.
set output_max_transition 60
set hold_barred_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}

# Routing
# Global route capacity held back by layer
set route_adjustments {}

# ECO on the routed design
# The fast corner of the flow reads hold at the register files' data inputs
# about 3 ps better than sign-off does, so the ECO pads those ends to 6 ps.
# Band inputs kept up to 18 ps of hold slack at FF from padding put in
# before the detailed route, while their setup stood near 0 ps (run R-019),
# so the ECO takes such padding off any band input with less than 15 ps of
# setup.
set eco_setup_margin 0
set eco_unpad_below 15
set eco_hold_margin 6
set eco_hold_buffer BUFx2_ASAP7_75t_SL
set eco_hold_setup_reserve 15
set eco_rounds 2

# Fill
# Fillers of every threshold voltage, as the filler placer matches each gap to its neighbours
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
