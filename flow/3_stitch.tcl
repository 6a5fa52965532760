source [file join [file dirname [info script]] load.tcl]

open_checkpoint 3_gplace
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flops with an open SI, by clock
set open_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open_flops [$inst getName]
  }
}

# Revision B reads a stitched netlist and keeps its chains.
if {[llength $open_flops] > 0} {
  source $flow_dir/scan_chains.tcl
} else {
  puts "scan stitch: every scan flop is on a chain already"
}

set open_scan_inputs 0
set cells_legal 0
source $flow_dir/checks.tcl

# Revision B starts from this netlist, so it keeps the same chains.
if {$rev eq "a"} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/$level.scan.v
}

save_checkpoint 3_stitch
