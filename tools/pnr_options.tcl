# laypnr's own options and commands, sourced by flow/load.tcl after the level's settings

# Placement
set place_options {-random_seed 1}
# The first global placement keeps the netlist as synthesis and the scan swap left it.
set first_place_options {-keep_resize_below_overflow 0}

# Electrical repair
# Nets of ports under case analysis, scan_en above all, are repaired too.
set repair_design_options {-case_ports}

# Timing repair
# Revision B keeps revision A's scan-inserted netlist, so its setup repair
# sizes and buffers but rebuilds no cone of logic.
set setup_repair_options [expr {$rev eq "b" ? {-skip_remap} : {}}]
# Hold repair pads only the ends that miss its margin.
set hold_repair_options {-hold_missed_only}
# On a routed design the repair moves no cell it does not change.
set routed_repair_options {-skip_cell_moves}

# Clock tree
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters]

# Port buffers
# A partition output drives a wire of the top, so repair holds it to the slew
# limit of its driver, which the timing view states. The top keeps a buffer
# of its own at every port, which sign-off asks of each port that switches.
set port_buffer_options [expr {$level eq "rxl_top" ? {-keep_port_buffers 1} : {-limit_ports 1}}]

# Wiring faults left by the detailed router, as a count
proc wiring_faults {} {
  return [check_wiring]
}
