set analysis_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]

open_checkpoint 5_cts
unset_dont_use {SDFH*}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Global route
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
report_wire_length -global_route -summary > $reports/global_route_length.rpt

# Repair on the global routes
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
set_dont_use $hold_barred_buffers
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
unset_dont_use $hold_barred_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
# The checkpoint is written before the check, so that a failed route can be looked at.
save_checkpoint 6_route
set open_nets [wiring_faults]
if {$open_nets > 0} {
  fail "$open_nets wiring faults after the detailed route"
}

# Reports on extracted wires
extract_wires $results/6_route.spef
report_clock_skew > $reports/clock_skew.rpt
source $flow_dir/report.tcl
