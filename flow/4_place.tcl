source [file join [file dirname [info script]] load.tcl]

open_checkpoint 3_stitch

global_placement -incremental -timing_driven -density $place_density {*}$place_options

# Electrical repair
# Ports under case analysis, scan_en above all, are repaired too: a mode
# holds them still, but the limits on slew and load bind in every mode.
# The register files' write-mask ties stay whole, one per macro
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_mask_tie [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design {*}$repair_design_options
global_connect
detailed_placement
improve_placement
check_placement
set open_scan_inputs 0
set cells_legal 1
source $flow_dir/checks.tcl

save_checkpoint 4_place

# Reports
estimate_parasitics -placement
source $flow_dir/report.tcl
