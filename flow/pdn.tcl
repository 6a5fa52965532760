# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on the top straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Only the pin layer's straps reach the edge, where they become pins.
foreach {layer straps} [list M5 $strap_m5 M6 $strap_m6] {
  set reach [expr {$layer eq $supply_pin_layer ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer {*}[dict_options $straps] {*}$reach
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's M7 straps cross the whole block and join the partitions' M6
# straps. The via arrays get a wider cut pitch, because pdngen's default puts
# V6 cuts closer than the kit's spacing rule. The arrays on the partitions'
# straps take the denser pitch of the settings.
if {[info exists strap_m7]} {
  add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7] -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name partitions -macro -cells {rxl_sublink rxl_demux}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $partition_cut_pitch
} else {
  # The register files' supply pins are M4 bars. Each file gets M5 straps of
  # its own at a fine pitch, for the current of its 3 or 4 mW, and the core
  # grid keeps out of its halo, so that no strap stands in front of its pins.
  define_pdn_grid -name macros -macro -default -halo $macro_halo
  add_pdn_stripe -grid macros -layer M5 {*}[dict_options $macro_strap_m5]
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

# Straps over the demux's middle nodes
# VSS, VDD and VSS side by side, centred on the demux, come from one call
# whose -nets gives that order, because pdngen keeps the straps of separate
# calls further apart than the spacing. A core strap runs the whole height
# of the block, so an M7 blockage under the demux's halo stops the three
# while the grid is built, and is removed after. pdngen keeps the spacing
# from a blockage, so it ends that far below the halo.
if {[info exists node_straps]} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  set node_partition [dict get $node_straps partition]
  set demux {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $node_partition} {
      lappend demux $inst
    }
  }
  if {[llength $demux] != 1} {
    fail "[llength $demux] instances of $node_partition"
  }
  set demux_box [[lindex $demux 0] getBBox]
  set node_left [$demux_box xMin]
  set node_right [$demux_box xMax]
  set node_middle [expr {($node_left + $node_right) / 2}]
  set node_width [expr {round([dict get $node_straps width] * $dbu)}]
  set node_spacing [expr {round([dict get $node_straps spacing] * $dbu)}]
  set node_bottom [expr {[$demux_box yMin] - round([lindex $macro_halo 1] * $dbu)}]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set group_left [expr {$node_middle - $node_width / 2 - $node_spacing - $node_width}]
  set group_right [expr {$group_left + 3 * $node_width + 2 * $node_spacing}]
  set node_planned {}
  set x $group_left
  foreach net_name {VSS VDD VSS} {
    lappend node_planned [list $net_name $x [expr {$x + $node_width}]]
    incr x [expr {$node_width + $node_spacing}]
  }
  add_pdn_stripe -grid core -layer M7 -width [dict get $node_straps width] \
    -spacing [dict get $node_straps spacing] -pitch [expr {[$core dx] / double($dbu)}] \
    -offset [expr {($group_left - [$core xMin] + $node_width / 2.0) / $dbu}] \
    -number_of_straps 1 -nets {VSS VDD VSS} -extend_to_boundary
  set node_blockage [odb::dbObstruction_create $block $m7 $group_left [$die yMin] \
    $group_right [expr {$node_bottom - $node_spacing}]]
}

pdngen

if {[info exists node_blockage]} {
  odb::dbObstruction_destroy $node_blockage
}

# Straps beside the register files' halos
# The core straps stop at each macro's halo, so the rails of a row that ends
# at a halo can run on for most of a pitch past their last strap, and the
# drop at such row ends was the block's worst. Where a row runs on for more
# than halo_strap_reach, one more strap pair of the core's kind is put a
# third of the way back from the halo towards that strap, and the grid is
# built again. A third balances the drop of the open end against that of
# the span between the two straps.
if {[info exists halo_strap_reach]} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $macro_halo halo_x
  set stub_width [dict get $strap_m5 width]
  set stub_spacing [dict get $strap_m5 spacing]

  # Columns taken by the macros and their halos, merged where they meet
  set taken {}
  set macro_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box xMax] / double($dbu) + $halo_x}]]
    set macro_top [expr {max($macro_top, [$box yMax])}]
  }
  set columns {}
  foreach span [lsort -real -index 0 $taken] {
    lassign $span left right
    if {[llength $columns] && $left <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max($right, [lindex $columns end 1])}]
    } else {
      lappend columns $span
    }
  }

  # M5 straps that run past the macros' lower rows
  set strap_y [expr {([$core yMin] + $macro_top) / 2}]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] <= $strap_y && [$box yMax] >= $strap_y} {
          lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }

  # Rows between two columns, or between a column and the core's edge
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set edges [concat [list $core_left] {*}$columns [list $core_right]]
  set added {}
  foreach {row_left row_right} $edges {
    if {$row_right - $row_left <= 0} {
      continue
    }
    set first $row_right
    set last $row_left
    foreach strap $straps {
      lassign $strap strap_left strap_right
      if {$strap_left >= $row_left && $strap_right <= $row_right} {
        set first [expr {min($first, $strap_left)}]
        set last [expr {max($last, $strap_right)}]
      }
    }
    if {$row_left > $core_left && $first - $row_left > $halo_strap_reach} {
      lappend added [expr {$row_left + ($first - $row_left) / 3.0}]
    }
    if {$row_right < $core_right && $row_right - $last > $halo_strap_reach} {
      lappend added [expr {$row_right - ($row_right - $last) / 3.0}]
    }
  }

  if {[llength $added]} {
    pdngen -ripup
    foreach centre $added {
      set offset [expr {$centre - ($stub_width + $stub_spacing) / 2 - $core_left}]
      add_pdn_stripe -grid core -layer M5 -width $stub_width -spacing $stub_spacing \
        -pitch [expr {$core_right - $core_left}] -offset $offset -number_of_straps 1
      puts [format "power grid: strap pair beside a halo at x = %.3f" $centre]
    }
    pdngen
  }
}

# Straps over the demux's end nodes
# At each end a narrow VDD strap lies flush with the demux's edge and a VSS
# strap beside it. Where a strap of the uniform grid already covers the end
# node, the other net's strap goes just inside it instead, and where straps
# of both nets cover it, nothing is added. pdngen draws one width a call and
# keeps separate calls further apart than the spacing, so these straps are
# written here, with their pins and V6 arrays.
if {[info exists node_straps]} {
  set v6 [[ord::get_db_tech] findLayer V6]
  set m6 [[ord::get_db_tech] findLayer M6]
  set node_inset [expr {round([dict get $node_straps node_inset] * $dbu)}]
  set node_end_width [expr {round([dict get $node_straps end_width] * $dbu)}]

  # M7 straps as built
  set built {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          lappend built [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set end_straps {}
  foreach {edge inward} [list $node_left 1 $node_right -1] {
    set node [expr {$edge + $inward * $node_inset}]
    set covering {}
    foreach strap $built {
      lassign $strap net_name strap_left strap_right
      if {$strap_left <= $node && $node <= $strap_right && $net_name ni [dict keys $covering]} {
        dict set covering $net_name $strap
      }
    }
    if {[dict size $covering] == 2} {
      continue
    }
    if {[dict size $covering] == 1} {
      set net_name [lindex [dict keys $covering] 0]
      lassign [dict get $covering $net_name] net_name strap_left strap_right
      set start [expr {($inward > 0 ? $strap_right : $strap_left) + $inward * $node_spacing}]
      set end [expr {$start + $inward * $node_width}]
      set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      lappend end_straps [list $other [expr {min($start, $end)}] [expr {max($start, $end)}]]
      continue
    }
    set narrow_end [expr {$edge + $inward * $node_end_width}]
    lappend end_straps [list VDD [expr {min($edge, $narrow_end)}] [expr {max($edge, $narrow_end)}]]
    set start [expr {$narrow_end + $inward * $node_spacing}]
    set end [expr {$start + $inward * $node_width}]
    lappend end_straps [list VSS [expr {min($start, $end)}] [expr {max($start, $end)}]]
  }
  set node_planned [concat $node_planned $end_straps]

  # Spacing to the straps already there
  set node_top [$die yMax]
  foreach new $end_straps {
    lassign $new net_name new_left new_right
    foreach strap $built {
      lassign $strap other strap_left strap_right strap_low strap_high
      if {$new_left < $strap_right + $node_spacing && $strap_left < $new_right + $node_spacing &&
          $strap_low < $node_top && $node_bottom < $strap_high} {
        fail [format "a %s strap over a demux end node at x = %.3f to %.3f um comes within %.3f um of a %s strap" \
          $net_name [expr {$new_left / double($dbu)}] [expr {$new_right / double($dbu)}] \
          [dict get $node_straps spacing] $other]
      }
    }
  }

  # V6 arrays at the partitions' cut pitch, as many cuts as the crossing
  # holds inside the kit's enclosure, one via definition for each size
  set cut [expr {round(0.032 * $dbu)}]
  set enclosure [expr {round(0.011 * $dbu)}]
  lassign $partition_cut_pitch pitch_x pitch_y
  set cut_pitch_x [expr {round($pitch_x * $dbu)}]
  set cut_pitch_y [expr {round($pitch_y * $dbu)}]
  proc node_via {width height} {
    global block cut enclosure cut_pitch_x cut_pitch_y m6 m7 v6
    set name [format "node_via6_7_%d_%d" $width $height]
    set via [$block findVia $name]
    if {$via ne "NULL"} {
      return $via
    }
    set columns [expr {($width - 2 * $enclosure - $cut) / $cut_pitch_x + 1}]
    set rows [expr {($height - 2 * $enclosure - $cut) / $cut_pitch_y + 1}]
    if {$columns < 1 || $rows < 1} {
      fail "no V6 cut fits a $width by $height crossing"
    }
    set x_enclosure [expr {($width - ($columns - 1) * $cut_pitch_x - $cut) / 2}]
    set y_enclosure [expr {($height - ($rows - 1) * $cut_pitch_y - $cut) / 2}]
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [[ord::get_db_tech] findViaGenerateRule M7_M6]
    set params [odb::dbViaParams]
    $params setBottomLayer $m6
    $params setCutLayer $v6
    $params setTopLayer $m7
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$cut_pitch_x - $cut}]
    $params setYCutSpacing [expr {$cut_pitch_y - $cut}]
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
    return $via
  }

  # Straps, pins and arrays on the partitions' and the top's own M6 straps
  set end_arrays 0
  foreach new $end_straps {
    lassign $new net_name new_left new_right
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m7 $new_left $node_bottom $new_right $node_top STRIPE
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    odb::dbBox_create $pin $m7 $new_left $node_bottom $new_right $node_top

    set crossed {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set mterm [[$inst getMaster] findMTerm $net_name]
      if {$mterm eq "NULL"} {
        continue
      }
      set transform [$inst getTransform]
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $m6} {
            set rect [odb::Rect]
            $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            $transform apply $rect
            lappend crossed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend crossed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    # The one-cut end pieces of a partition's pins lie inside its full straps.
    foreach target $crossed {
      lassign $target x_low y_low x_high y_high
      set x_low [expr {max($x_low, $new_left)}]
      set x_high [expr {min($x_high, $new_right)}]
      set y_low [expr {max($y_low, $node_bottom)}]
      set y_high [expr {min($y_high, $node_top)}]
      if {$x_high - $x_low < $cut + 2 * $enclosure || $y_high - $y_low < $cut + 2 * $enclosure} {
        continue
      }
      set via [node_via [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
      odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
      incr end_arrays
    }
  }

  # pdngen adds a short pin box where a strap meets the die's edge. On the
  # middle straps those boxes are dropped, as every strap over a node is a
  # pin over its whole length, and they would move with the demux between
  # the revisions.
  foreach net_name {VDD VSS} {
    foreach bpin [[lindex [[$block findNet $net_name] getBTerms] 0] getBPins] {
      foreach box [$bpin getBoxes] {
        foreach new $node_planned {
          lassign $new strap_net new_left new_right
          if {$strap_net eq $net_name && [$box getTechLayer] eq $m7 && [$box xMin] == $new_left &&
              [$box xMax] == $new_right && [$box yMin] > $node_bottom} {
            odb::dbBox_destroy $box
            break
          }
        }
      }
    }
  }

  # Every strap where it was planned, and the uniform grid whole
  foreach new $node_planned {
    lassign $new net_name new_left new_right
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box xMin] == $new_left && [$box xMax] == $new_right &&
            [$box yMin] == $node_bottom && [$box yMax] == $node_top} {
          incr found
        }
      }
    }
    if {$found != 1} {
      fail [format "%d %s straps at x = %.3f to %.3f um from y = %.3f um, one planned" $found $net_name \
        [expr {$new_left / double($dbu)}] [expr {$new_right / double($dbu)}] [expr {$node_bottom / double($dbu)}]]
    }
    puts [format "power grid: %s strap over a demux node at x = %.3f to %.3f um" $net_name \
      [expr {$new_left / double($dbu)}] [expr {$new_right / double($dbu)}]]
  }
  set whole 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
          incr whole
        }
      }
    }
  }
  if {$whole != 2 * [dict get $strap_m7 number_of_straps]} {
    fail "$whole M7 straps span the die, [expr {2 * [dict get $strap_m7 number_of_straps]}] in the uniform grid"
  }
  puts "power grid: $end_arrays V6 arrays on the straps over the demux's end nodes"
}
