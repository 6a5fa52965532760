# rxl_sublink, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# The register files have only a typical view, so they take 10% where cells
# take 5%.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Ports of the block
# The top gives its own ports 4 ns in shift. PHY pins lose 40 ps more to the
# top's port buffer and wire, and the scan pins up to 1 ns to the wire from
# the west edge.
set phy_in [get_ports {phy_data* phy_valid*}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max 4040 $phy_in
set_input_delay {*}$core -min 0 $phy_in
set_input_delay {*}$core -max 5000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 5000 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# Top band
# Registered on both sides as in func, with 150 ps inside the block
set band_in [get_ports {rst_n lane_map* retrain rd_en}]
set band_out [get_ports {flags* slice* crc* realign}]
set_input_delay {*}$core -max 9850 $band_in
set_input_delay {*}$core -min 0 $band_in
set_output_delay {*}$core -max 9850 $band_out
set_output_delay {*}$core -min 0 $band_out
