# Free tracks along the macro row, counted where a vertical line crosses a bank

set cut [expr {round($track_cut_x * $dbu)}]
set die [$block getDieArea]

# Macro obstructions on the cut
set macro_spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "BLOCK" || [$box xMin] > $cut || [$box xMax] < $cut} {
    continue
  }
  set blocked {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
  lappend macro_spans [list [$box yMin] [$box yMax] [lsort -unique $blocked]]
}

# Supply wires on the cut
set supply_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire xMin] > $cut || [$wire xMax] < $cut} {
        continue
      }
      lappend supply_spans [list [[$wire getTechLayer] getName] [$wire yMin] [$wire yMax]]
    }
  }
}

proc track_use {layer y macro_spans supply_spans} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set clearance [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  foreach span $supply_spans {
    lassign $span wire_layer low high
    if {$wire_layer eq $layer && $y > $low - $clearance && $y < $high + $clearance} {
      return supply
    }
  }
  foreach span $macro_spans {
    lassign $span low high blocked
    if {$y >= $low && $y <= $high} {
      return [expr {$layer in $blocked ? "blocked" : "over_macro"}]
    }
  }
  return free
}

set macro_height 0
foreach span $macro_spans {
  set macro_height [expr {$macro_height + [lindex $span 1] - [lindex $span 0]}]
}
set open_height [expr {double([$die dy] - $macro_height) / $dbu}]
set over_macro 0
set beside_macro 0
puts [format "track count at x = %.2f um (%s)" $track_cut_x $level]
puts "layer   over macro  clear of macro  supply  blocked"
foreach layer {M2 M4 M6} {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    continue
  }
  set grid [$block findTrackGrid $tech_layer]
  set counts [dict create over_macro 0 free 0 supply 0 blocked 0]
  foreach y [$grid getGridY] {
    dict incr counts [track_use $layer $y $macro_spans $supply_spans]
  }
  puts [format "%-6s %11d %15d %7d %8d" $layer [dict get $counts over_macro] [dict get $counts free] \
    [dict get $counts supply] [dict get $counts blocked]]
  # M2 is left to the cells' own pins and is not counted for the buses.
  if {$layer ne "M2"} {
    incr over_macro [dict get $counts over_macro]
    incr beside_macro [dict get $counts free]
  }
}
set total [expr {$over_macro + $beside_macro}]
puts [format "free M4 and M6 tracks: %d over the macro, %d in %.1f um clear of it (%.1f per um), %d in all against %d wires" \
  $over_macro $beside_macro $open_height [expr {$beside_macro / $open_height}] $total $track_need]
set report [open $reports/track_count.rpt w]
puts $report [format "cut_x_um %.3f\nover_macro %d\nclear_height_um %.2f\nclear_of_macro %d\ntotal %d\nneed %d" \
  $track_cut_x $over_macro $open_height $beside_macro $total $track_need]
close $report
if {$total < $track_need} {
  fail "the bank cut has $total free tracks for $track_need wires"
}
