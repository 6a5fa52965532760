# Spare cell groups on a regular grid, fixed before global placement

# Both revisions hold the same groups (g_spare[N].u_group.*) from the RTL,
# and each places them on its own grid. Gates and ties are dont_touch so that
# no repair sizes or removes them. The flops stay free, because the tree
# builder stops on a dont_touch sink.
set spare_order {g_ff g_xor u_ao22 u_tie_lo u_tie_hi g_ao221 u_nand2 u_nor2 u_inv u_buf}

proc spare_rank {suffix} {
  global spare_order
  set head [lindex [split $suffix .] 0]
  regsub {\[\d+\]$} $head {} head
  set rank [lsearch -exact $spare_order $head]
  if {$rank < 0} {
    fail "spare cell $suffix is of no known kind"
  }
  return [format "%02d %s" $rank $suffix]
}

# A plain flop takes the width of the scan twin that the scan swap puts in
# its place, which keeps its location
proc spare_width {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  return [$master getWidth]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Groups by number, their cells in placing order
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_spare\[(\d+)\]\.u_group\.(.+)$} $name -> group suffix]} {
    dict lappend spare_groups $group [list [spare_rank $suffix] $inst]
  }
}
set group_count [dict size $spare_groups]
if {$group_count == 0} {
  fail "no spare group in the netlist"
}
set group_ids [lsort -integer [dict keys $spare_groups]]
set group_width 0
foreach group $group_ids {
  set cells [lmap entry [lsort -index 0 [dict get $spare_groups $group]] { lindex $entry 1 }]
  dict set spare_groups $group $cells
  set width 0
  foreach inst $cells {
    incr width [spare_width $inst]
  }
  set group_width [expr {max($group_width, $width)}]
}

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set rows [lsort -integer -index 0 $rows]
if {![llength $rows]} {
  fail "no rows for the spare groups"
}
set site_width [lindex $rows 0 5]

# Blocked spans of each row: placed instances (macros with their halo, taps)
# and blockages
lassign [expr {[info exists macro_halo] ? $macro_halo : {0 0}}] spare_halo_x spare_halo_y
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set hx 0
  set hy 0
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set hx [expr {round($spare_halo_x * $dbu)}]
    set hy [expr {round($spare_halo_y * $dbu)}]
  }
  lappend boxes [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_blocked [dict create]
set index 0
foreach row $rows {
  lassign $row ry0 ry1
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $ry1 && $ry0 < $by1} {
      lappend spans [list $bx0 $bx1]
    }
  }
  dict set row_blocked $index $spans
  incr index
}

# The free spot for a group nearest to (x, y), within reach_x and reach_y of
# it, at the lower left of the group
proc spare_spot {x y reach_x reach_y} {
  global rows row_blocked group_width site_width
  set best {}
  set index 0
  foreach row $rows {
    lassign $row ry0 ry1 rx0 rx1
    set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$dy > $reach_y || ($best ne "" && $dy >= [lindex $best 0])} {
      incr index
      continue
    }
    # Free spans of the row
    set free [list [list $rx0 $rx1]]
    foreach span [lsort -integer -index 0 [dict get $row_blocked $index]] {
      lassign $span bx0 bx1
      set next {}
      foreach piece $free {
        lassign $piece fx0 fx1
        if {$bx1 <= $fx0 || $bx0 >= $fx1} {
          lappend next $piece
          continue
        }
        if {$bx0 > $fx0} {
          lappend next [list $fx0 $bx0]
        }
        if {$bx1 < $fx1} {
          lappend next [list $bx1 $fx1]
        }
      }
      set free $next
    }
    foreach piece $free {
      lassign $piece fx0 fx1
      # Site-aligned span that holds the group
      set lo [expr {$rx0 + (($fx0 - $rx0 + $site_width - 1) / $site_width) * $site_width}]
      set hi [expr {$rx0 + (($fx1 - $group_width - $rx0) / $site_width) * $site_width}]
      if {$hi < $lo} {
        continue
      }
      set want [expr {$rx0 + (($x - $group_width / 2 - $rx0) / $site_width) * $site_width}]
      set x0 [expr {min(max($want, $lo), $hi)}]
      set dx [expr {abs($x0 + $group_width / 2 - $x)}]
      if {$dx > $reach_x} {
        continue
      }
      if {$best eq "" || $dx + $dy < [lindex $best 0]} {
        set best [list [expr {$dx + $dy}] $x0 $index]
      }
    }
    incr index
  }
  return [lrange $best 1 end]
}

# The coarsest square grid with a free spot in as many cells as there are
# groups. A spot may lie anywhere in its cell, so that the channels between
# macros get groups too.
# A level may keep its groups to the region of its own logic, such as the
# top's channel band
if {[info exists spare_region]} {
  lassign [lmap value $spare_region { expr {round($value * $dbu)} }] area_x0 area_y0 area_x1 area_y1
} else {
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] area_x0 area_y0 area_x1 area_y1
}
set area_width [expr {$area_x1 - $area_x0}]
set area_height [expr {$area_y1 - $area_y0}]
set pitch [expr {2 * sqrt(double($area_width) * $area_height / $group_count)}]
set points {}
while {1} {
  set nx [expr {max(1, int($area_width / $pitch))}]
  set ny [expr {max(1, int($area_height / $pitch))}]
  set px [expr {double($area_width) / $nx}]
  set py [expr {double($area_height) / $ny}]
  set points {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {round($area_x0 + ($i + 0.5) * $px)}]
      set y [expr {round($area_y0 + ($j + 0.5) * $py)}]
      set spot [spare_spot $x $y [expr {round($px / 2)}] [expr {round($py / 2)}]]
      if {$spot ne ""} {
        lappend points [list $x $y {*}$spot]
      }
    }
  }
  if {[llength $points] >= $group_count} {
    break
  }
  set pitch [expr {$pitch * 0.97}]
  if {$pitch < 2 * $group_width} {
    fail "no pattern holds $group_count spare groups"
  }
}

# An even choice of the points, in raster order, where there are more
set chosen {}
set total [llength $points]
for {set k 0} {$k < $group_count} {incr k} {
  lappend chosen [lindex $points [expr {int(($k + 0.5) * $total / $group_count)}]]
}

set report [open $reports/spares.rpt w]
puts $report [format "pattern %d x %d points, pitch %.2f x %.2f um, %d free, %d groups of up to %.3f um" \
  $nx $ny [expr {$px / $dbu}] [expr {$py / $dbu}] $total $group_count [expr {double($group_width) / $dbu}]]
set placed 0
foreach group $group_ids point $chosen {
  # The spot again, clear of the groups placed so far
  lassign $point x_point y_point
  lassign [spare_spot $x_point $y_point [expr {round($px / 2)}] [expr {round($py / 2)}]] x0 index
  if {$x0 eq ""} {
    fail "spare group $group has no free spot left near [expr {$x_point / $dbu}] [expr {$y_point / $dbu}]"
  }
  lassign [lindex $rows $index] ry0 ry1 rx0 rx1 orientation
  # Taken, so that no later group overlaps it
  dict lappend row_blocked $index [list $x0 [expr {$x0 + $group_width}]]
  set x $x0
  foreach inst [dict get $spare_groups $group] {
    $inst setOrient $orientation
    $inst setLocation $x $ry0
    $inst setPlacementStatus FIRM
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} {
      $inst setDoNotTouch 1
    }
    puts $report [format "%-4s %-40s %-22s %9.3f %9.3f" $group [string map {\\ {}} [$inst getName]] $master \
      [expr {double($x) / $dbu}] [expr {double($ry0) / $dbu}]]
    incr x [spare_width $inst]
    incr placed
  }
}
close $report
puts "spares: $placed cells in $group_count groups, pattern $nx x $ny, [llength $points] free points"
