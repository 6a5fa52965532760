source [file join [file dirname [info script]] load.tcl]

open_checkpoint 1_floorplan
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "scan_en drives no net"
}

# Every plain edge-triggered flop becomes the scan flop of the same drive and
# threshold voltage. SI stays open until the chains are stitched after the
# first global placement. Flops with an asynchronous clear have no scan twin,
# and these are the reset synchronizers, which stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  incr swapped
}
global_connect

set report [open $reports/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "unscanned [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] left unscanned"

# Anything else that is plain and left over would miss the chains.
foreach line $kept {
  lassign $line name master_name
  if {![string match DFFASRHQN* $master_name]} {
    fail "$name ($master_name) has no scan twin"
  }
}

save_checkpoint 2_scan_swap
