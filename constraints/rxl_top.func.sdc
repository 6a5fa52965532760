# rxl_top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is 0 whenever the block runs in func, so every scan mux and clock
# gate test pin is timed in its functional state. The scan exceptions rest
# on this held value (the reference document
# "A violation removed by a false path must keep its exclusion reason",
# written in Korean, section "Tying the exclusion reason to its mode").
set_case_analysis 0 [get_ports scan_en]

# Drive, load and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# South: PHY
set south_in [get_ports {phy_data* phy_valid*}]
set_input_delay {*}$core -max 360 $south_in
set_input_delay {*}$core -min 0 $south_in

# North: switch bus and its credits
set north_in [get_ports sw_credit*]
set north_out [get_ports {sw_ready sw_valid sw_vc* sw_sop sw_eop sw_count* sw_data*}]
set_input_delay {*}$core -max 440 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 440 $north_out
set_output_delay {*}$core -min 0 $north_out

# East: transmit-layer sideband
set east_in [get_ports tx_replay_ready]
set east_out [get_ports {tx_ready tx_replay_valid tx_replay_seq* tx_ack_valid tx_ack_seq* tx_credit_valid tx_slot_credit* tx_desc_credit* tx_free_slot* tx_free_desc* tx_accept_seq*}]
set_input_delay {*}$core -max 400 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 400 $east_out
set_output_delay {*}$core -min 0 $east_out

# West: register ring
set west_in [get_ports {ring_in_valid ring_in_data*}]
set west_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $west_in
set_input_delay {*}$ring -min 0 $west_in
set_output_delay {*}$ring -max 4000 $west_out
set_output_delay {*}$ring -min 0 $west_out

# Resets
# Both resets assert asynchronously at the pin and are released through a
# two-stage synchronizer in their own domain, so the pin has no clock. The
# bound is one period of the synchronizer's clock. Hold is cut because the
# release is sampled again by the synchronizer (same document, section
# "Being connected and being usable").
set_max_delay -ignore_clock_latency 888.8 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# Every crossing is a two-stage synchronizer or a word held still under a
# four-phase handshake, which the far side reads at least two of its cycles
# after the synchronized request or acknowledge. One core_clk period bounds
# the spread within a held word. The clocks are asynchronous, so a hold check
# between them compares edges that have no fixed relation (same document,
# section "Being connected and being usable").
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan ports
# The scan ports have no budget in func. They keep their shift delays, so that
# no port is left unconstrained, and the false paths below take them out.
# Chain 1 holds the ring_clk flops, so its pair is timed on ring_clk, as in
# shift.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
    if {$chain != 1} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports {scan_in[1]}]
set ring_scan_out [get_ports {scan_out[1]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# With scan_en at 0 no flop selects its scan input, so scan_in feeds no
# captured data and scan_out carries nothing the outside reads in func. Both
# ends are timed in shift mode (same document, section "Tying the exclusion reason to its
# mode"). The top's own chains exist only once the layout has swapped in
# the scan flops (their SI pins), so before that there is no path to cut.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
    set_false_path -from $scan_in
    set_false_path -to $scan_out
}
