# Timing at each corner of the session and the floorplan figures

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Area and threshold voltage mix
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
set cell_area 0
set macro_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set figures [list \
  level $level \
  revision $rev \
  die_um [format "%.2f x %.2f" [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]] \
  core_area_um2 [format %.1f $core_area] \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  cells $cells \
  slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
  wns_ns [format %.3f [expr {1e9 * min(0.0, [sta::worst_slack_cmd max])}]] \
  tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]] \
  worst_slack_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] \
  worst_hold_slack_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] \
]
if {[llength [sta::scenes]] > 1} {
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      lappend figures ${check}_wns_[$scene name]_ns [format %.3f [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene $side])}]]
      lappend figures ${check}_tns_[$scene name]_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
}

set summary [open $reports/summary.rpt w]
foreach {label value} $figures {
  puts $summary [format "%-24s %s" $label $value]
  puts [format "%-24s %s" $label $value]
}
close $summary
