# Signal pins, spread evenly along each row of the settings and put on tracks

proc expand_pins {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

# Places one pin on the edge, on the nearest track at distance along it
proc place_edge_pin {port edge along} {
  global pin_layer_ns pin_layer_ew
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[$block findBTerm $port] eq "NULL"} {
    fail "no port $port"
  }
  set vertical [expr {$edge in {north south}}]
  set layer [expr {$vertical ? $pin_layer_ns : $pin_layer_ew}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count pitch
  set track [expr {round(($along * $dbu - $origin) / double($pitch))}]
  set along [expr {($origin + $track * $pitch) / double($dbu)}]
  switch $edge {
    north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.12}]] }
    south { set location [list $along [expr {[$die yMin] / double($dbu) + 0.12}]] }
    east { set location [list [expr {[$die xMax] / double($dbu) - 0.12}] $along] }
    west { set location [list [expr {[$die xMin] / double($dbu) + 0.12}] $along] }
  }
  set size [expr {$vertical ? {0.024 0.240} : {0.240 0.024}}]
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  return $pitch
}

set placed {}
foreach {edge from to names} $pin_rows {
  set ports [expand_pins $names]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set pitch [place_edge_pin $port $edge [expr {$from + $index * $step}]]
    lappend placed $port
    incr index
  }
  if {$count > 1 && $step * $dbu < 2 * $pitch} {
    fail "$count pins between $from and $to on the $edge edge are closer than two tracks"
  }
}

# The top's pins over its partitions follow their partition pins.
if {[info exists pins_over_partitions]} {
  source $flow_dir/top_pins.tcl
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    fail "port [$bterm getName] has no place in the pin plan"
  }
}
