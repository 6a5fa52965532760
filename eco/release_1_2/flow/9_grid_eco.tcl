# Power grid ECO of release 1.2 on the routed top after release 1.1's
# functional ECO. M7 straps are added over the supply nodes of the demux's M6
# straps (both ends and the middle), and every V6 array on a partition's
# straps gets the dense cut pitch. Cells, placement and clock tree stay as
# they are, and only the signal nets whose M7 wires the new straps displace
# are routed again.

set analysis_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/rxl_top_grid.tcl

read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set v6 [$tech findLayer V6]
set report [open $reports/grid_eco.rpt w]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Demux outline and its supply straps
set demux {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $grid_eco_partition} {
    lappend demux $inst
  }
}
if {[llength $demux] != 1} {
  fail "[llength $demux] instances of $grid_eco_partition"
}
set demux [lindex $demux 0]
set demux_box [$demux getBBox]
set left [$demux_box xMin]
set right [$demux_box xMax]
set middle [expr {($left + $right) / 2}]
puts $report [format "%s %s from x = %.3f to %.3f um, middle %.3f um" [$demux getName] $grid_eco_partition \
  [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$middle / double($dbu)}]]

# Pin shapes of every partition on M6, in the top's coordinates
proc partition_straps {inst net_name} {
  global m6
  set boxes {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# Existing M7 straps
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
puts $report "M7 straps before the ECO [llength $straps]"

proc strap_over {net_name x} {
  global straps
  foreach strap $straps {
    lassign $strap net strap_left strap_right
    if {$net eq $net_name && $strap_left <= $x && $x <= $strap_right} {
      return $strap
    }
  }
  return {}
}

# New straps
# The sign-off analysis draws the demux's current at the two ends and the
# middle of each of its M6 straps, so each of those nodes gets an M7 strap
# of its own net as close as the spacing allows. In the middle the VDD strap
# sits on the node with a VSS strap either side. At an end a narrow VDD strap
# lies flush with the edge and a VSS strap beside it, unless a strap of the
# uniform grid already covers the node.
set spacing [um $grid_eco_spacing]
set wide [um $grid_eco_width]
set narrow [um $grid_eco_end_width]
set half [expr {$wide / 2}]
set added {}
lappend added [list VDD [expr {$middle - $half}] [expr {$middle + $half}]]
lappend added [list VSS [expr {$middle - $half - $spacing - $wide}] [expr {$middle - $half - $spacing}]]
lappend added [list VSS [expr {$middle + $half + $spacing}] [expr {$middle + $half + $spacing + $wide}]]
foreach {edge inward} [list $left 1 $right -1] {
  set node [expr {$edge + $inward * [um 0.016]}]
  set covering {}
  foreach net_name {VDD VSS} {
    if {[llength [strap_over $net_name $node]]} {
      lappend covering $net_name
    }
  }
  if {[llength $covering] == 2} {
    continue
  }
  if {[llength $covering] == 1} {
    set strap [strap_over [lindex $covering 0] $node]
    set inner [expr {$inward > 0 ? [lindex $strap 2] : [lindex $strap 1]}]
    set other [expr {[lindex $covering 0] eq "VDD" ? "VSS" : "VDD"}]
    set start [expr {$inner + $inward * $spacing}]
    set end [expr {$start + $inward * $wide}]
    lappend added [list $other [expr {min($start, $end)}] [expr {max($start, $end)}]]
    continue
  }
  set end_strap [expr {$edge + $inward * $narrow}]
  lappend added [list VDD [expr {min($edge, $end_strap)}] [expr {max($edge, $end_strap)}]]
  set start [expr {$end_strap + $inward * $spacing}]
  set end [expr {$start + $inward * $wide}]
  lappend added [list VSS [expr {min($start, $end)}] [expr {max($start, $end)}]]
}

# They run from the demux's halo to the north edge, where they become pins.
set die [$block getDieArea]
set strap_bottom [expr {[$demux_box yMin] - [um $grid_eco_halo]}]
set strap_top [$die yMax]
foreach new $added {
  lassign $new net_name new_left new_right
  foreach strap $straps {
    lassign $strap net strap_left strap_right strap_low strap_high
    if {$new_left < $strap_right + $spacing && $strap_left < $new_right + $spacing &&
        $strap_low < $strap_top && $strap_bottom < $strap_high} {
      fail [format "a new %s strap at x = %.3f to %.3f um comes within %.3f um of a %s strap" \
        $net_name [expr {$new_left / double($dbu)}] [expr {$new_right / double($dbu)}] $grid_eco_spacing $net]
    }
  }
}

# V6 arrays
# The cuts stand at the dense pitch in both directions, as many as the
# crossing holds with the kit's enclosure. One via definition serves each
# crossing size.
set cut [um 0.032]
set pitch [um $grid_eco_cut_pitch]
set enclosure [um 0.011]
set template [$tech findViaGenerateRule M7_M6]
proc dense_via {width height} {
  global block template cut pitch enclosure m6 m7 v6
  set name [format "grid_eco_via6_7_%d_%d" $width $height]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set columns [expr {($width - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    fail "no V6 cut fits a $width by $height crossing"
  }
  set x_enclosure [expr {($width - ($columns - 1) * $pitch - $cut) / 2}]
  set y_enclosure [expr {($height - ($rows - 1) * $pitch - $cut) / 2}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $template
  set params [odb::dbViaParams]
  $params setBottomLayer $m6
  $params setCutLayer $v6
  $params setTopLayer $m7
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

# Straps, vias and pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
set new_vias 0
foreach new $added {
  lassign $new net_name new_left new_right
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $m7 $new_left $strap_bottom $new_right $strap_top STRIPE
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  odb::dbBox_create $pin $m7 $new_left $strap_bottom $new_right $strap_top
  puts $report [format "new %s strap x = %.3f to %.3f um, y = %.3f to %.3f um" $net_name \
    [expr {$new_left / double($dbu)}] [expr {$new_right / double($dbu)}] \
    [expr {$strap_bottom / double($dbu)}] [expr {$strap_top / double($dbu)}]]

  # Crossings with the partitions' straps and the top's own M6 straps
  set targets {}
  foreach inst $partitions {
    set targets [concat $targets [partition_straps $inst $net_name]]
  }
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m6} {
      lappend targets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach target $targets {
    lassign $target x_low y_low x_high y_high
    set x_low [expr {max($x_low, $new_left)}]
    set x_high [expr {min($x_high, $new_right)}]
    set y_low [expr {max($y_low, $strap_bottom)}]
    set y_high [expr {min($y_high, $strap_top)}]
    # The one-cut end pieces of a partition's pins lie inside its full straps.
    if {$x_high - $x_low < $cut + 2 * $enclosure || $y_high - $y_low < $cut + 2 * $enclosure} {
      continue
    }
    set via [dense_via [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
    incr new_vias
  }
}
puts $report "V6 arrays on the new straps $new_vias"

# Dense cuts in the uniform grid's arrays on the partitions
# Each array keeps its footprint on M6 and M7, so no wire around it moves.
set replaced 0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set old {}
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    set via [$box getBlockVia]
    if {[string match grid_eco_* [$via getName]] || [$via getBottomLayer] ne $m6} {
      continue
    }
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst $partitions {
      set outline [$inst getBBox]
      if {[$outline xMin] <= $center_x && $center_x <= [$outline xMax] &&
          [$outline yMin] <= $center_y && $center_y <= [$outline yMax]} {
        lappend old [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  foreach entry $old {
    lassign $entry box x_low y_low x_high y_high
    odb::dbSBox_destroy $box
    set via [dense_via [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
    incr replaced
  }
}
puts $report "V6 arrays on the partitions' straps given the dense pitch $replaced"

# Displaced signal wires
# A signal net whose M7 wire or V6/V7 via comes within the spacing of a new
# strap is routed again.
set reach [expr {$spacing + [um 0.032]}]
set displaced {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set hit 0
  while {!$hit && [$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
        continue
      }
    } elseif {[$shape getTechLayer] ne $m7} {
      continue
    }
    foreach new $added {
      lassign $new net_name new_left new_right
      if {[$shape xMax] > $new_left - $reach && [$shape xMin] < $new_right + $reach &&
          [$shape yMax] > $strap_bottom - $reach && [$shape yMin] < $strap_top + $reach} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend displaced $net
  }
}
puts $report "signal nets displaced [llength $displaced]: [lmap net $displaced {$net getName}]"

global_route -start_incremental
foreach net $displaced {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $reports/grid_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set open_nets [wiring_faults]
if {$open_nets > 0} {
  fail "$open_nets wiring faults after the ECO route"
}

check_placement

# Timing on extracted wires
extract_wires $results/grid_eco.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $results/grid_eco.spef
set open_scan_inputs 0
set cells_legal 1
source $flow_dir/checks.tcl
save_checkpoint 7_fill
foreach scene [sta::scenes] {
  puts $report [format "after %s setup %.1f ps hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report
