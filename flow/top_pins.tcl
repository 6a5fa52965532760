# Top pins straight across the edge from the partition pins on their nets

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set over 0
  foreach pattern $pins_over_partitions {
    if {[string match $pattern $port]} {
      set over 1
    }
  }
  if {!$over || [lsearch -exact $placed $port] >= 0} {
    continue
  }
  set partner {}
  if {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set partner $iterm
      }
    }
  }
  if {$partner eq ""} {
    fail "port $port reaches no partition pin"
  }
  set box [$partner getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [expr {$y < [$die dy] / 2.0 / $dbu ? "south" : "north"}]
  place_edge_pin $port $edge $x
  lappend placed $port
}
