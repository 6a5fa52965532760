source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline and rows
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_space space_bottom space_top space_left space_right
set core_area [list [expr {$die_x0 + $space_left}] [expr {$die_y0 + $space_bottom}] \
  [expr {$die_x1 - $space_right}] [expr {$die_y1 - $space_top}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t

# Tracks
# M2 carries seven tracks a row at the offsets of the cells' pins, so it gets
# one track set for each of them.
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Macros
# Each row of macro_places names one macro by a pattern on its name without
# escapes. A register file then moves down by under one M4 pitch, or up at
# the core's edge, so that its pins sit on M4 tracks.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != [llength $macro_places] / 4} {
  fail "[llength $macros] macros in the netlist, [expr {[llength $macro_places] / 4}] in the settings"
}
set core [$block getCoreArea]
set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
foreach {pattern x y orientation} $macro_places {
  set name {}
  foreach macro $macros {
    if {[string match $pattern [string map {\\ {}} $macro]]} {
      lappend name $macro
    }
  }
  if {[llength $name] != 1} {
    fail "macro pattern $pattern matches [llength $name] macros"
  }
  set name [lindex $name 0]
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ni $macro_master} {
    fail "$name is a [[$inst getMaster] getName], not one of $macro_master"
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin [$inst findITerm rdata_out\[0\]]
  if {$pin ne "NULL"} {
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set shift [expr {-(($pin_y - $track_offset) % $track_pitch)}]
    if {[[$inst getBBox] yMin] + $shift < [$core yMin]} {
      incr shift $track_pitch
    }
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation $inst_x [expr {$inst_y + $shift}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  puts [format "macro %-36s %-4s at %8.3f %8.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [string compare $first $second] < 0} {
      set a [[$block findInst $first] getBBox]
      set b [[$block findInst $second] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "$first overlaps $second"
      }
    }
  }
}

# Pin edges of the register files
# Their pins reach 0.024 um into the edge, and the supply bars start 0.048 um
# in. A via dropped on an M5 track that falls inside a pin breaks the spacing
# to those bars, so a thin M5 blockage just inside each pin edge leaves the
# router the tracks outside it.
if {[info exists macro_pin_strip]} {
  lassign $macro_pin_strip strip_near strip_far
  set m5 [$tech findLayer M5]
  foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        incr west
      } else {
        incr east
      }
    }
    set near [expr {round($strip_near * $dbu)}]
    set far [expr {round($strip_far * $dbu)}]
    if {$west > $east} {
      odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $near}] [$box yMin] [expr {[$box xMin] + $far}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $far}] [$box yMin] [expr {[$box xMax] - $near}] [$box yMax]
    }
  }
}

# Taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
source $flow_dir/pins.tcl

# Power grid
source $flow_dir/pdn.tcl

# Spare cell groups
source $flow_dir/spares.tcl

# Track count at the bank cut
if {[info exists track_cut_x]} {
  source $flow_dir/track_count.tcl
}

save_checkpoint 1_floorplan
