source [file join [file dirname [info script]] load.tcl]

# Views of a routed partition for the top, one corner a session
# write_timing_model would count the input driver into every arc, so the
# views are timed from a copy of the SDC without set_driving_cell.
read_db $results/7_fill.odb
set source_sdc [open $::env(SDC_FILE)]
set view_sdc_file $results/$level.no_driver.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $view_sdc_file
read_spef $results/6_final.spef

# Least periods of each clock pin before the model
# One figure comes from the register paths, the other from the instances' own
# least periods. The model counts register paths only, so a partition or
# register file that needs a longer period of its own raises its figure.
set path_periods {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set path_periods [get_full_name $source] [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
  }
}
set cell_periods {}
with_output_to_variable checks {report_check_types -min_period -max_count 1000000 -digits 5 -no_line_splits}
foreach line [split $checks \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin need]} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $pins] != 1} {
      fail "least period check on $pin, which names [llength $pins] pins"
    }
    foreach clock [get_property $pins clocks] {
      foreach source [get_property $clock sources] {
        set source [get_full_name $source]
        if {![dict exists $cell_periods $source] || $need > [dict get $cell_periods $source]} {
          dict set cell_periods $source $need
        }
      }
    }
  } elseif {![regexp {^\s*(Min)?\s*$|^-+$|^Pin\s+Period\s+Period\s+Slack$} $line]} {
    fail "unread line in the least period checks: $line"
  }
}

# Output nets read inside the block
# write_timing_model times a register path that reads an output port's own
# net at a load near the port driver's limit (about 180 fF), not at the few fF
# of the SDC and the top. Revision B's free_slot counter then needed 900 ps at
# SS, more than the clock period, and the view gave the period itself. The
# loads of these nets are cut from the model, and the register paths counted
# above, which time them at the SDC's load, must stay within its figure.
foreach port [all_outputs] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set_disable_timing $pin
  }
}

set view_name $results/${level}_$corner_role.lib
write_timing_model -library_name ${level}_$corner_role $view_name

# Least period of each clock pin
# The figures are compared to 0.01 ps, as the model's comes from a search.
proc view_min_period {view pin} {
  set pattern [string map [list PIN $pin] {related_pin : "PIN";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([0-9.]+)"\);}]
  if {[regexp -indices $pattern $view -> rise fall]} {
    return [list $rise $fall]
  }
  return {}
}
set view_file [open $view_name]
set view [read $view_file]
close $view_file
dict for {pin period} $path_periods {
  set figures [view_min_period $view $pin]
  if {![llength $figures]} {
    file delete $view_name
    fail "the $corner_role view of $level gives no least period for $pin"
  }
  set stated [string range $view {*}[lindex $figures 0]]
  set own [expr {[dict exists $cell_periods $pin] ? [dict get $cell_periods $pin] : 0.0}]
  puts "least period of $pin: $stated ps in the model, [format %.5f $period] ps by the register paths, [format %.5f $own] ps by the instances"
  if {$period > $stated + 0.01} {
    file delete $view_name
    fail "register paths of $level need [format %.3f $period] ps at $pin, more than the $stated ps of its view"
  }
  if {$own > $stated + 0.01} {
    foreach range [lreverse $figures] {
      set view [string replace $view {*}$range [format %.5f $own]]
    }
    puts "least period of $pin raised to [format %.5f $own] ps"
  }
}
set view_file [open $view_name w]
puts -nonewline $view_file $view
close $view_file

# Mean clock arrival at the registers from the clock pin (ps), from which the
# top counts the earliest arrival that a partition's inputs were promised
set clock_file [open $results/${level}_clock_$corner_role.txt w]
puts $clock_file [format "%.3f" [mean_clock_arrival core_clk]]
close $clock_file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
