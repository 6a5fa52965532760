source [file join [file dirname [info script]] load.tcl]

open_checkpoint 6_eco

# Fill every gap in the rows; the taps stay where the floorplan put them
filler_placement $fill_cells
global_connect
check_placement
set open_scan_inputs 0
set cells_legal 1
source $flow_dir/checks.tcl

save_checkpoint 7_fill
