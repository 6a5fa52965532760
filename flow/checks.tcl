# Unconstrained endpoints and open supply pins stop the flow

set block [ord::get_db_block]

# Before the stitch every scan input is open, and only those may be untimed.
# After it, the func SDC cuts the scan ports, so scan_out and the SI pins fed
# from scan_in are timed only in shift mode.
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.rpt
set unconstrained [open $reports/unconstrained.rpt]
set untimed {}
foreach line [split [read $unconstrained] \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning: There are *" $pin]} {
    continue
  }
  if {[info exists open_scan_inputs] && $open_scan_inputs && [string match */SI $pin]} {
    set inst [$block findInst [string range $pin 0 end-3]]
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
  }
  if {[string match scan_out* $pin]} {
    continue
  }
  if {[string match */SI $pin]} {
    set sources [lmap start [get_fanin -to [get_pins $pin] -startpoints_only -flat] {get_full_name $start}]
    if {[llength $sources] > 0 && [llength [lsearch -all -not -glob $sources scan_in*]] == 0} {
      continue
    }
  }
  lappend untimed $pin
}
close $unconstrained
if {[llength $untimed] > 0} {
  puts [join [lrange $untimed 0 19] \n]
  fail "[llength $untimed] unconstrained endpoints, see $reports/unconstrained.rpt"
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells touch the rails only once they are legal.
foreach net {VDD VSS} {
  if {$cells_legal} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}
