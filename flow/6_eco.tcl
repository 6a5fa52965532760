set analysis_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]

open_checkpoint 6_route
unset_dont_use {SDFH*}
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Extracted wires
# ECO_SPEF names the sign-off run's own parasitics. Without it the routed
# design is extracted here with the same rules.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
  read_spef $spef
} else {
  set spef $results/6_route.spef
  extract_wires $spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $spef

proc violations {} {
  set count 0
  foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  return $count
}

# Pins of every net and place of every cell, to find what the repair touches
proc layout_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

set report [open $reports/eco.rpt w]
foreach scene [sta::scenes] {
  puts $report [format "before %s setup %.1f ps hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

if {[violations] == 0} {
  puts "eco: nothing to repair"
  puts $report "nothing to repair"
} else {
  set before [layout_state]

  # Repair
  # Only new and resized cells may move, so that the wires of the rest stay.
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  set_dont_use $slow_buffers
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  unset_dont_use $slow_buffers

  # Hold ends that the repair passes over
  # repair_timing -hold leaves a few ends (RSZ-0064), among them inputs whose
  # window between setup and hold is narrow. Each gets one SLVT buffer in
  # front of its pin where its setup slack pays for it: SLVT loses the least
  # at the slow corner for what it adds at the fast one.
  set mended 0
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -scenes $scenes] {
    set pin [get_property $path endpoint]
    set setup [lmap end [find_timing_paths -path_delay max -to $pin -scenes $scenes] {get_property $end slack}]
    if {[llength $setup] > 0 && [tcl::mathfunc::min {*}$setup] > $eco_hold_setup_reserve} {
      # The input registers are dont_touch, which also bars a new driver on their pins.
      set register [get_cells -of_objects $pin]
      unset_dont_touch $register
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
      set_dont_touch $register
      incr mended
    }
  }
  puts $report "hold ends mended by hand $mended"
  set fixed {}
  foreach inst [$block getInsts] {
    if {![dict exists $before inst [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $before inst [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of every net whose pins changed or moved are drawn again.
  set after [layout_state]
  set touched {}
  dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [dict get $after inst] {
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts $report "touched nets [dict size $touched]"

  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set open_nets [check_wiring]
  if {$open_nets > 0} {
    fail "$open_nets wiring faults after the ECO route"
  }
}

check_placement
save_checkpoint 6_eco

# Reports on extracted wires
extract_wires $results/6_eco.spef
foreach scene [sta::scenes] {
  puts $report [format "after %s setup %.1f ps hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report
report_clock_skew > $reports/clock_skew.rpt
source $flow_dir/report.tcl
