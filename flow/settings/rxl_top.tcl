# Top level

# Outline
# Revision B gives up the east strip from x = 316.8. Every pin but the tx_
# pins, every partition and every supply pin lies west of it in both.
set width [dict get {a 330.0 b 316.8} $rev]
set die_area [list 0 0 $width 171.69]
# Two rows from the north and south edges, so that the vias of the outer
# rails keep clear of the M5 pins on those edges
set core_space {0.54 0.54 0.216 0.216}
set east_strip 316.8

# Layers
# Only M7 crosses a partition, whose views block M1 to M6.
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_ns M5
set pin_layer_ew M4
set supply_pin_layer M7

# Partitions
# Sublinks on the south side with 6 um channels, the band from y = 88.35 to
# 100.35, and the demux above it. The height adds up as
# 6 + 82.35 + 12 + 65.34 + 6 = 171.69 um. Sublinks 1 and 2 sit 16 nm off the plan's
# x = 82 and 158, on multiples of the 48 nm M5 pitch, so that the M5 pins of
# every partition lie on the top's M5 tracks: the router reaches no pin off
# its tracks.
set macro_master {rxl_sublink rxl_demux}
set macro_halo {0.54 0.54}
set macro_places {
  u_sublink0    6.0    6.0  R0
  u_sublink1   81.984  6.0  R0
  u_sublink2  158.016  6.0  R0
  u_sublink3  234.0    6.0  R0
  u_demux       6.0  100.35 R0
}

# Pins
# phy_ pins sit under their sublink pins and sw_ pins over their demux pins.
# The clock and reset come up the channel between u_sublink1 and u_sublink2,
# the ring and scan pins face the ring at the band's west end, and the tx_
# pins the transmit-layer logic at its east end.
set pins_over_partitions {phy_data* phy_valid* sw_valid sw_vc* sw_sop sw_eop sw_count* sw_data* sw_credit*}
set pin_rows {
  south 154.6 155.4 {core_rst_n core_clk}
  north 290.6 290.6 {sw_ready}
  west   80.3 110.3 {ring_clk ring_rst_n ring_in_valid ring_in_data[0:15] ring_out_valid ring_out_data[0:15] scan_en scan_in[0:25] scan_out[0:25]}
  east   82.3 108.3 {tx_ready tx_replay_valid tx_replay_seq[0:9] tx_replay_ready tx_ack_valid tx_ack_seq[0:9] tx_accept_seq[0:9] tx_credit_valid tx_slot_credit[0:8] tx_desc_credit[0:39] tx_free_slot[0:8] tx_free_desc[0:39]}
}

# Power grid
# M7 straps at an 8.1 um pitch from x = 7.2, 39 pairs, put the last pair at
# 314.9 to 316.1, so revision A has no strap in the strip and both revisions
# have the same supply pins. The demux feeds its cells from its M6 straps,
# and its lowest straps carry up to 41 mA each, so at a 16.2 um pitch the M6
# spans between our vias dropped some 16 mV (2.3%). Half the pitch brings
# that to about 7 mV.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
set strap_m7 {width 0.544 spacing 0.096 pitch 8.1 offset 7.2 number_of_straps 39}
# The sign-off analysis puts the demux's current on both ends and the middle
# of each of its M6 straps, up to 11 mA a node. On the uniform grid alone such
# a node lay up to 5 um of 0.288 um M6 (1.32 ohm/um) from an M7 strap behind
# 6 V6 cuts (1.37 ohm) and dropped 28 mV, 4% (run R-032). So every node gets
# an M7 strap of its own net as close as the spacing allows, from the
# demux's halo to the north edge, where the straps become supply pins: the
# VDD strap on the middle node with a VSS strap either side, and at each end
# a narrow VDD strap flush with the edge and a VSS strap beside it. The end
# node lies 16 nm inside the edge. M7 takes 0.544 um at most, and wide straps
# stand 0.072 um apart.
set node_straps {partition rxl_demux width 0.544 end_width 0.288 spacing 0.072 node_inset 0.016}
# The V6 arrays on the partitions' straps have their cuts at 0.08 um both
# ways: 21 cuts on a 0.544 um strap and 9 on a 0.288 um one, against 6 at the
# core's pitch. With the straps on the nodes that brings every node of the
# demux under 8 mV (run R-032).
set partition_cut_pitch {0.08 0.08}

# Taps
set tap_distance 25

# Spare cells
# The top's own registers lie in the band and at its east end, so the groups
# stand in a row along the band.
set spare_region [list 0 88.35 $width 100.35]

# Placement
set place_density 0.6

# Scan chains: index and clock
set scan_chains {0 core_clk 1 ring_clk}
set scan_max_flops 1000
set scan_band 10.8
set sync_first_stage {*sync*stage1*}
set chain_end_avoid {*u_ring?held_*}

# Clock tree
# A BUFx12-class SLVT tree on M4 to M7, priced as M5 wire. The skew bound keeps the
# port registers near the mean arrival that the port budgets count from.
set clock_wire_layer M5
set clock_routing_layers M4-M7
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_masters {}

# Timing repair
set setup_margin 15
set hold_margin 4
set port_buffer BUFx2_ASAP7_75t_SL
# Hold buffers are RVT. Most of the top's hold padding sits on PHY inputs
# into the sublinks, which have some 350 ps of setup to spare, and SLVT
# buffers there count against the level's 32% SLVT share: with SLVT buffers
# a trial build of revision A padded 926 PHY inputs and reached 37.4% SLVT.
set hold_barred_buffers {BUF*_ASAP7_75t_SL BUF*_ASAP7_75t_L}

# Routing
# Global route capacity held back by layer
set route_adjustments {}

# ECO on the routed design
set eco_setup_margin 0
# Flat timing reads hold at FF some 5 ps worse than the top's own timing on
# inputs from the top's ports: on PHY inputs into u_sublink3, because the
# sublink's view leaves out the spread of its own clock tree (-1.2 ps flat
# against +4.4 ps, run R-014), and on tx_replay_ready into the top's own
# registers, because the flat port budgets count from the mean over every
# register of the block (-0.7 ps flat against at least +4.0 ps, run R-018).
# Both revisions therefore pad hold at the top to 8 ps, and the ECO runs
# whenever hold falls under that.
set eco_hold_margin 8
set eco_hold_trigger $eco_hold_margin
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_setup_reserve 15
set eco_rounds 2
# The demux was closed with its band inputs changing no sooner than 20 ps
# after the mean clock arrival at its registers at FF (its constraints'
# minimum input delay). The top's timing reads the demux's view, whose hold
# arcs leave that promise out, and the promise held by 1.6 to 2.4 ps only by
# the tree's chance (run R-019); a trial build read 17.4 ps (run R-021). The
# ECO therefore pads each band input to the promise and a margin, counted
# from the clock arrival at the demux's clock pin and the mean arrival inside
# it that the demux's fast view session wrote.
set band_promise [dict create \
  pins {u_demux/rst_n u_demux/flit_data* u_demux/flit_valid u_demux/flit_accept u_demux/flit_hmask* u_demux/flit_vmask*} \
  clock_pin u_demux/core_clk partition rxl_demux sdc constraints/rxl_demux.func.sdc margin 2]

# Fill
# Fillers of every threshold voltage, as the filler placer matches each gap to its neighbours
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
