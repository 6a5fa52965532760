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

# A level may start a round for hold that meets timing but not its margin.
if {![info exists eco_hold_trigger]} {
  set eco_hold_trigger 0
}

# Promised earliest arrival at a partition's inputs
# A partition closed against a minimum input delay counts on its inputs
# changing no sooner than that after the mean clock arrival at its
# registers, which its timing view leaves out. band_promise names the pins,
# the partition's clock pin, the partition (whose fast view session wrote
# that mean, from its clock pin) and its constraints (whose minimum input
# delay on $band_in is the promise), and a margin in ps. band_short returns
# {pin shortfall_ps} of each input under the promise and the margin, at FF.
proc early_arrival {pin scene {midway 0}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set times {}
  foreach {edge early late} [regexp -all -inline {\(core_clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend times [expr {$midway ? ($early + $late) / 2 : $early}]
  }
  if {[llength $times] == 0} {
    fail "no arrival of core_clk at $pin in scene $scene"
  }
  return [tcl::mathfunc::min {*}$times]
}
proc band_short {} {
  global band_promise
  if {![info exists band_promise]} {
    return {}
  }
  set sdc [open [dict get $band_promise sdc]]
  set promise {}
  regexp -line {^set_input_delay \S+ -min ([0-9.]+) \$band_in} [read $sdc] -> promise
  close $sdc
  set partition [dict get $band_promise partition]
  set clock_file {}
  foreach lib $::env(PARTITION_LIBS) {
    if {[string match ${partition}_* [file tail $lib]]} {
      set clock_file [file join [file dirname $lib] ${partition}_clock_fast.txt]
    }
  }
  if {$promise eq "" || $clock_file eq "" || ![file exists $clock_file]} {
    fail "band promise: no minimum input delay in [dict get $band_promise sdc] or no file $clock_file"
  }
  set file [open $clock_file]
  set inside [string trim [read $file]]
  close $file
  set clock [expr {[early_arrival [get_pins [dict get $band_promise clock_pin]] FF 1] + $inside}]
  set pins [get_pins [dict get $band_promise pins]]
  if {[llength $pins] == 0} {
    fail "band promise: no pin matches [dict get $band_promise pins]"
  }
  set short {}
  foreach pin $pins {
    set gap [expr {$promise + [dict get $band_promise margin] - ([early_arrival $pin FF] - $clock)}]
    if {$gap > 0} {
      lappend short [list $pin $gap]
    }
  }
  return $short
}

proc violations {} {
  global eco_hold_trigger
  set count [llength [band_short]]
  foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 1e-12 * $eco_hold_trigger} {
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

# Rounds of repair and routing
# Each round after the first starts from the wires that the one before it
# drew, extracted again, as a route moves the figures that the repair saw.
set report [open $reports/eco.rpt w]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    extract_wires $results/6_eco.spef
  }
  foreach scene [sta::scenes] {
    puts $report [format "round %d before %s setup %.1f ps hold %.1f ps" $round [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  if {[violations] == 0} {
    puts $report "nothing to repair"
    break
  }
  set before [layout_state]

  # Repair
  # Only new and resized cells may move, so that the wires of the rest stay.
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options {*}$routed_repair_options

  # Inputs padded past their setup
  # An input from the band has a window of some 20 ps at the slow corner
  # between setup and hold, and hold repair can pad it past its setup. Such a
  # path loses hold buffers, nearest the register first, for as long as its
  # hold at the fast corner keeps the margin, skipping a buffer too large to
  # take. The buffer behind the port stays. Padding put in before the
  # detailed route can outlast its need, so a path whose setup is under
  # eco_unpad_below is unpadded the same way.
  if {![info exists eco_unpad_below]} {
    set eco_unpad_below 0
  }
  set removed {}
  set swapped {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -slack_max $eco_unpad_below -group_path_count 2000 -endpoint_path_count 1 -scenes SS] {
    if {[string match */* [get_full_name [get_property $path startpoint]]]} {
      continue
    }
    set endpoint [get_property $path endpoint]
    set setup [get_property $path slack]
    set hold_path [lindex [find_timing_paths -path_delay min -to $endpoint -scenes FF] 0]
    set hold [get_property $hold_path slack]
    set fast {}
    foreach point [get_property $hold_path points] {
      dict set fast [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set buffers {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[string match */Y $pin] && [string match */A $previous]} {
        set inst [string range $pin 0 end-2]
        set input [string range $previous 0 end-2]
        if {$inst eq $input && [dict exists $fast $pin] && [dict exists $fast $previous]
            && [string match BUF* [get_property [get_cells $inst] ref_name]]} {
          lappend buffers [list $inst [expr {[get_property $point arrival] - $previous_arrival}] \
            [expr {[dict get $fast $pin] - [dict get $fast $previous]}]]
        }
      }
      set previous $pin
      set previous_arrival [get_property $point arrival]
    }
    set taken_slow 0.0
    set taken_fast 0.0
    foreach buffer [lreverse [lrange $buffers 1 end]] {
      lassign $buffer inst slow_delay fast_delay
      if {$setup >= $eco_unpad_below} {
        break
      }
      if {$hold - $fast_delay >= $eco_hold_margin} {
        lappend removed $inst
        set setup [expr {$setup + $slow_delay}]
        set hold [expr {$hold - $fast_delay}]
        set taken_slow [expr {$taken_slow + $slow_delay}]
        set taken_fast [expr {$taken_fast + $fast_delay}]
        continue
      }

      # A buffer too large to take out may still give way to the small SLVT
      # hold buffer, or to its own SLVT twin. Both give up about twice the
      # delay at the slow corner that they do at the fast one. A change
      # stands only if hold keeps the margin.
      set master [get_property [get_cells $inst] ref_name]
      set choices [lsearch -all -inline -not -exact [lsort -unique [list $eco_hold_buffer \
        [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]]] $master]
      set new_hold {}
      foreach choice $choices {
        replace_cell [get_cells $inst] $choice
        set new_hold [expr {[get_property [lindex [find_timing_paths -path_delay min -to $endpoint -scenes FF] 0] slack] - $taken_fast}]
        if {$new_hold >= $eco_hold_margin} {
          break
        }
        replace_cell [get_cells $inst] $master
        set new_hold {}
      }
      if {$new_hold eq ""} {
        continue
      }
      lappend swapped $inst
      set setup [expr {[get_property [lindex [find_timing_paths -path_delay max -to $endpoint -scenes SS] 0] slack] + $taken_slow}]
      set hold $new_hold
    }
  }
  # The input registers are dont_touch, which also bars a change of the net on their pins.
  if {[llength $removed] > 0} {
    set registers {}
    foreach load [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lmap inst $removed {string cat $inst /Y}]]] -filter "direction == input"]] {
      if {[string match SDF* [get_property $load ref_name]]} {
        lappend registers $load
      }
    }
    foreach register $registers {
      unset_dont_touch $register
    }
    remove_buffers {*}[lsort -unique $removed]
    foreach register $registers {
      set_dont_touch $register
    }
  }
  puts $report "hold buffers taken off padded inputs [llength [lsort -unique $removed]]"
  puts $report "hold buffers made smaller or SLVT on padded inputs [llength [lsort -unique $swapped]]"

  set_dont_use $hold_barred_buffers
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options {*}$routed_repair_options
  unset_dont_use $hold_barred_buffers

  # Hold ends that the repair passes over
  # repair_timing -hold leaves a few ends (RSZ-0064), among them inputs whose
  # window between setup and hold is narrow. Each gets one buffer of the
  # level's eco_hold_buffer in front of its pin where its setup slack pays
  # for it: SLVT in the partitions, as it loses the least at the slow corner
  # for what it adds at the fast one, and RVT at the top.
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

  # Band inputs under their promise get one hold buffer each in front of the
  # pin, and another while still short, up to three. The new wires are
  # estimated only at the next round's extraction.
  set promised 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set short [band_short]
    if {[llength $short] == 0} {
      break
    }
    foreach entry $short {
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins [lindex $entry 0] -buffer_name band_hold -net_name band_hold
      incr promised
    }
  }
  puts $report "band inputs padded to their promise $promised, still short [llength [band_short]]"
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
  set open_nets [wiring_faults]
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
