# Sublink partition, revision A only (frozen for revision B)

# Outline
set die_area {0 0 70.0 92.6}
# The core reaches to one row and four sites from the edge, so that the
# partition's utilisation is close to that over its whole outline.
set core_space {0.27 0.27 0.216 0.216}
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
# R180 and MX put the read data pins at the north end of each macro.
set macro_master fakeregfile_64x64
set macro_halo {1.08 0.54}
set macro_places {
  *g_lane?0?*  0.216   35.9  R180
  *g_lane?1?*  0.216   64.0  R180
  *g_lane?2?*  61.408  64.0  MX
  *g_lane?3?*  61.408  35.9  MX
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

# Taps
set tap_distance 25

# Placement
set place_density 0.66

# Scan chains: index and clock
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
set scan_max_flops 1000
set scan_band 10.8
set sync_first_stage {*sync*stage1*}
