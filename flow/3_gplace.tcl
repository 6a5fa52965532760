source [file join [file dirname [info script]] load.tcl]

open_checkpoint 2_scan_swap

# Sign-in checks
set open_scan_inputs 1
set cells_legal 0
source $flow_dir/checks.tcl

# The netlist stays as synthesis and the scan swap left it, because the
# stitched netlist written next is the one that revision B starts from.
global_placement -timing_driven -density $place_density {*}$place_options {*}$first_place_options

save_checkpoint 3_gplace
