# Spare cell groups on a regular pattern, fixed before global placement
#
# The RTL instantiates each level's spare groups as kit cells (g_spare[N].
# u_group.*), so both revisions hold the same instances; each revision places
# them here on its own pattern. The pattern is the coarsest square grid over
# the core whose points, in rows free of macros, their halos, taps and
# blockages, number at least as many as the groups; the groups take every
# point of it in raster order, or an even choice of them where there are more
# points than groups. A group's cells stand side by side in the row nearest
# its point, left to right as spare_order lists them, and are FIRM, so that
# placement, the clock tree and routing work round them. The spare gates and
# tie cells are dont_touch, so that no repair sizes or removes them; the
# flops are left free, as the tree builder needs (they are sinks of their
# domain's tree).
#
# Written to reports/spares.rpt: one line per cell with group, instance,
# master and place, and the pattern's pitch.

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

# Blocked boxes: placed instances (macros with their halo, taps) and blockages
lassign [expr {[info exists macro_halo] ? $macro_halo : {0 0}}] spare_halo_x spare_halo_y
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set hx [expr {round($spare_halo_x * $dbu)}]
    set hy [expr {round($spare_halo_y * $dbu)}]
  } else {
    set hx 0
    set hy 0
  }
  lappend blocked [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] $row]
}
set rows [lsort -integer -index 0 $rows]
if {![llength $rows]} {
  fail "no rows for the spare groups"
}
set site_width [lindex $rows 0 5]

proc spare_free {x0 y0 x1 y1} {
  global blocked
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# A free span of the group's width in the row nearest (x, y), searched
# outward from the point by sites up to a quarter pitch
proc spare_spot {x y reach} {
  global rows group_width site_width
  set best {}
  foreach row $rows {
    lassign $row ry0 ry1 rx0 rx1
    set distance [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  lassign $row ry0 ry1 rx0 rx1
  # Try this row, then the rows next to it
  set index [lsearch -exact $rows $row]
  foreach step {0 1 -1 2 -2 3 -3} {
    set candidate [lindex $rows [expr {$index + $step}]]
    if {$candidate eq "" || $index + $step < 0} {
      continue
    }
    lassign $candidate ry0 ry1 rx0 rx1
    set start [expr {$rx0 + (($x - $group_width / 2 - $rx0) / $site_width) * $site_width}]
    for {set offset 0} {$offset <= $reach} {incr offset $site_width} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $offset}]
        set x1 [expr {$x0 + $group_width}]
        if {$x0 >= $rx0 && $x1 <= $rx1 && [spare_free $x0 $ry0 $x1 $ry1]} {
          return [list $x0 $candidate]
        }
      }
    }
  }
  return {}
}

# The coarsest square grid with enough free points
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {sqrt(double($core_width) * $core_height / $group_count)}]
set points {}
while {1} {
  set nx [expr {max(1, int($core_width / $pitch))}]
  set ny [expr {max(1, int($core_height / $pitch))}]
  set px [expr {double($core_width) / $nx}]
  set py [expr {double($core_height) / $ny}]
  set points {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {round([$core xMin] + ($i + 0.5) * $px)}]
      set y [expr {round([$core yMin] + ($j + 0.5) * $py)}]
      set spot [spare_spot $x $y [expr {round(min($px, $py) / 4)}]]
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

# An even choice of the points, in raster order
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
  lassign $point px_point py_point x0 row
  lassign $row ry0 ry1 rx0 rx1 orientation
  # Taken, so that the next group's search sees it
  lappend blocked [list $x0 $ry0 [expr {$x0 + $group_width}] $ry1]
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
