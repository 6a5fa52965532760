# Functional ECO of release 1.1 on the routed top: SEQ_ERRORS counts a good
# data flit ahead of the expected number only outside replay wait. The event
# register u_error_counters.event_seen[1] takes its present input ANDed with
# the inverted output of u_flit_check.waiting. Release 1.0 has no spare
# cells, so the gate is a new cell on every layer it needs.

set analysis_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
set eco_function_gate AND2x2_ASAP7_75t_R

read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set report [open $reports/function_eco.rpt w]

# Change point
# Both registers keep their RTL names through synthesis (set_register_policy
# keep), so they are found by name, with the escapes of the layout's names
# taken out. The scan flops have only QN, and the synthesis keeps each
# register's polarity, so QN of waiting is !waiting.
proc register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
  }
  set inst [lindex $found 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop with QN"
  }
  return $inst
}
set event [register {u_error_counters.event_seen\[1\]$*}]
set waiting [register {u_flit_check.waiting$*}]
set event_input [[$event findITerm D] getNet]
set waiting_low [[$waiting findITerm QN] getNet]
if {$event_input eq "NULL" || $waiting_low eq "NULL"} {
  fail "the change point has an open pin"
}
puts $report "event register [$event getName], D on [$event_input getName]"
puts $report "replay wait register [$waiting getName], QN on [$waiting_low getName]"

# Room for the gate
# Fillers within a few sites of the register's D pin make way, and the rest
# of the layout is locked, so that legalisation moves the gate alone.
set event_box [$event getBBox]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {2 * $row_height}]
set window [list [expr {[$event_box xMin] - $reach}] [expr {[$event_box yMin] - $row_height}] \
  [expr {[$event_box xMax] + $reach}] [expr {[$event_box yMax] + $row_height}]]
set removed_fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= [lindex $window 0] && [$box yMin] >= [lindex $window 1] &&
      [$box xMax] <= [lindex $window 2] && [$box yMax] <= [lindex $window 3]} {
    lappend removed_fillers [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts $report "fillers taken out beside the register [llength $removed_fillers]"

global_route -start_incremental

# The change
set gate [odb::dbInst_create $block [[ord::get_db] findMaster $eco_function_gate] eco_seq_error_gate]
set event_net [odb::dbNet_create $block eco_seq_error_event]
$event_net setSigType SIGNAL
[$event findITerm D] disconnect
[$gate findITerm A] connect $event_input
[$gate findITerm B] connect $waiting_low
[$gate findITerm Y] connect $event_net
[$event findITerm D] connect $event_net
$gate setLocation [$event_box xMin] [$event_box yMin]
$gate setPlacementStatus PLACED
puts $report "gate [$gate getName] ($eco_function_gate) A on [$event_input getName], B on [$waiting_low getName], Y on [$event_net getName]"

set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set place [$gate getLocation]
puts $report [format "gate placed at (%.3f, %.3f) um" [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
filler_placement $fill_cells
global_connect

# Wires of the three nets whose pins changed are drawn again.
foreach net [list $event_input $waiting_low $event_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/function_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set open_nets [wiring_faults]
if {$open_nets > 0} {
  fail "$open_nets wiring faults after the ECO route"
}

check_placement

# Timing on extracted wires
extract_wires $results/function_eco.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $results/function_eco.spef
set open_scan_inputs 0
set cells_legal 1
source $flow_dir/checks.tcl
save_checkpoint 7_fill
foreach scene [sta::scenes] {
  puts $report [format "after %s setup %.1f ps hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -to [get_pins -of_objects [get_nets eco_seq_error_event] -filter "direction == input"]] 0]
  puts $report [format "event register D, %s: slack %.1f ps from %s" $side \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $report
