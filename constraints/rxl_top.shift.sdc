# rxl_top, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is 1 for the whole of a shift, so every flop takes its scan input
# and every clock gate is open. It is held at its loads behind the port's
# buffers and inverters, but not at the clock gates' SE pins. Held there, it
# makes the condition (ENA + !ENA SE) of the gate's conditional falling arc
# true, and the timer then drops the gate's unconditional arc, the only one
# that passes a rising edge, so that no register behind a gate would have a
# shift check. The gate is open in shift either way (the reference
# document "A violation removed by a false path must keep its exclusion
# reason", written in Korean, section "Tying the exclusion reason to its
# mode").
set scan_enable_high {}
set scan_enable_low {}
set scan_enable_nets [list [get_nets scan_en] 1]
while {[llength $scan_enable_nets]} {
  set next_nets {}
  foreach {net value} $scan_enable_nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        lappend next_nets [get_nets [get_full_name $pin]] $value
        continue
      }
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      switch -glob [get_property $cell ref_name] {
        BUF* - HB* {
          lappend next_nets $output $value
        }
        INV* {
          lappend next_nets $output [expr {!$value}]
        }
        ICG* {}
        default {
          lappend [expr {$value ? "scan_enable_high" : "scan_enable_low"}] $pin
        }
      }
    }
  }
  set scan_enable_nets $next_nets
}
set_case_analysis 1 $scan_enable_high
if {[llength $scan_enable_low]} {
  set_case_analysis 0 $scan_enable_low
}

# Drive, load and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Scan chains
# Chain 1 holds the ring_clk flops and every other chain holds core_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
    if {$chain != 1} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# Every port has 4 ns in shift
set core_in [get_ports [concat phy_data* phy_valid* sw_credit* tx_replay_ready scan_en $core_scan_in]]
set core_out [get_ports [concat sw_ready sw_valid sw_vc* sw_sop sw_eop sw_count* sw_data* tx_ready tx_replay_valid tx_replay_seq* tx_ack_valid tx_ack_seq* tx_credit_valid tx_slot_credit* tx_desc_credit* tx_free_slot* tx_free_desc* tx_accept_seq* $core_scan_out]]
set ring_in [get_ports {ring_in_valid ring_in_data* scan_in[1]}]
set ring_out [get_ports {ring_out_valid ring_out_data* scan_out[1]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets
# Both resets assert asynchronously at the pin and are released through a
# two-stage synchronizer in their own domain, so the pin has no clock. The
# bound is one period of the synchronizer's clock. Hold is cut because the
# release is sampled again by the synchronizer (same document, section
# "Being connected and being usable").
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The clocks stay asynchronous in shift and each chain keeps to one clock.
# The functional crossings keep their synchronizers, so they keep the func
# bound of one core_clk period, here 10 ns, and their hold checks stay cut
# (same document, section "Being connected and being usable").
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
