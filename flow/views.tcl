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

write_timing_model -library_name ${level}_$corner_role $results/${level}_$corner_role.lib

# Mean clock arrival at the registers from the clock pin (ps), from which the
# top counts the earliest arrival that a partition's inputs were promised
set clock_file [open $results/${level}_clock_$corner_role.txt w]
puts $clock_file [format "%.3f" [mean_clock_arrival core_clk]]
close $clock_file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
