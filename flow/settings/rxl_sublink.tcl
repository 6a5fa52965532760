# Sublink partition, revision A only (frozen for revision B)

# Outline
# 305 rows high (82.35 um), with two rows kept clear at the north and south
# edges: the placed cells, taps and register files (about 3,160 um2) need
# 300.4 rows of core at 56%, so the core has 301.
set die_area {0 0 70.0 82.35}
# The second row at each edge keeps the vias of the outer rail clear of the
# M5 pins there. With one row the north rail lost its vias under the slice
# pins and the top row's ground rose to 49 mV in the grid analysis at
# placement.
set core_space {0.54 0.54 0.216 0.216}
set target_utilisation 56

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_ns M5
set pin_layer_ew M4
set supply_pin_layer M6

# Macros
# One FIFO macro a lane. Lanes 0 and 1 stand in the west column and lanes 2
# and 3 in the east column, with the pin edges facing the logic between them.
# R180 and MX put the read data pins at the north end of each macro. The
# columns end 0.07 um under the core's north edge, as on the first outline,
# and the PHY-side logic below them gives up the 10.26 um that the core lost.
set macro_master fakeregfile_64x64
set macro_halo {1.08 0.54}
# M5 kept clear from 0.024 to 0.1 um inside each pin edge
set macro_pin_strip {0.024 0.1}
set macro_places {
  *g_lane?0?*  0.216   25.64  R180
  *g_lane?1?*  0.216   53.74  R180
  *g_lane?2?*  61.408  53.74  MX
  *g_lane?3?*  61.408  25.64  MX
}

# Pins, in order along each span, west to east
set pin_rows {
  south  1.0  69.0  {phy_data[0:127] phy_valid phy_data[128:255]}
  north  1.0  30.0  {slice[0:127]}
  north 30.5  39.5  {crc[0:31] flags[0:3] realign rd_en retrain core_clk rst_n lane_map[0:7] scan_en scan_in[0:3] scan_out[0:3]}
  north 40.0  69.0  {slice[128:255]}
}

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
# Seven pairs over each register file, centred on its 8.36 um width and 0.78 um
# clear of both edges.
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.78 number_of_straps 7}
# The rows east of the west column ran 4 um from its halo to their first strap,
# and the worst drop of the block sat there (0.87%, run R-008). The shorter
# outline draws 12% more current per row, so those rows get a pair of their own.
set halo_strap_reach 2.7

# Taps
set tap_distance 25

# Placement
set place_density 0.66

# Scan chains: index and clock
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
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
set macro_clock_lead 2

# Timing repair
set setup_margin 15
set hold_margin 4
set port_buffer BUFx2_ASAP7_75t_SL
set hold_barred_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}

# Routing
# Global route capacity held back by layer
set route_adjustments {}

# ECO on the routed design
set eco_setup_margin 0
set eco_hold_margin 2
set eco_hold_buffer BUFx2_ASAP7_75t_SL
set eco_hold_setup_reserve 15
set eco_rounds 2

# Fill
# Fillers of every threshold voltage, as the filler placer matches each gap to its neighbours
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
