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
# V6 cuts closer than the kit's spacing rule.
if {[info exists strap_m7]} {
  add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7] -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name partitions -macro -cells {rxl_sublink rxl_demux}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
} else {
  # The register files' supply pins are M4 bars. Each file gets M5 straps of
  # its own at a fine pitch, for the current of its 3 or 4 mW, and the core
  # grid keeps out of its halo, so that no strap stands in front of its pins.
  define_pdn_grid -name macros -macro -default -halo $macro_halo
  add_pdn_stripe -grid macros -layer M5 {*}[dict_options $macro_strap_m5]
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen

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
