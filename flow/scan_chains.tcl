# Scan chains by place, one clock domain a chain

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Flops of each chain clock
set open_flops [lsort $open_flops]
set by_clock [dict create]
foreach {chain clock} $scan_chains {
  dict set by_clock $clock {}
}
set clocked 0
foreach clock [dict keys $by_clock] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[lsearch -exact -sorted $open_flops $name] >= 0} {
      dict lappend by_clock $clock $name
    }
  }
}
foreach clock [dict keys $by_clock] {
  set members [lsort -unique [dict get $by_clock $clock]]
  dict set by_clock $clock $members
  incr clocked [llength $members]
}
if {$clocked != [llength $open_flops]} {
  fail "[llength $open_flops] scan flops, but only $clocked of them on a chain's clock"
}

# Order by place
# A clock's flops are cut into vertical strips of equal count, one a chain,
# and each strip is walked in bands of scan_band um, alternating east and west.
# A chain then starts at the end nearer its scan_in pin.
set band [expr {round($scan_band * $dbu)}]
set chains [dict create]
foreach clock [dict keys $by_clock] {
  set indices {}
  foreach {chain chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend indices $chain
    }
  }
  set by_x {}
  foreach name [dict get $by_clock $clock] {
    lassign [center [$block findInst $name]] x y
    lappend by_x [list $name $x $y]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set total [llength $by_x]
  set strips [llength $indices]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set walk {}
    foreach item [lrange $by_x $first $last] {
      lassign $item name x y
      set row [expr {$y / $band}]
      lappend walk [list $name [expr {$row % 2 ? -$x : $x}] $row]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 2 $walk]
    set order [lmap item $walk {lindex $item 0}]
    set chain [lindex $indices $strip]
    set scan_in [[$block findBTerm scan_in\[$chain\]] getBBox]
    lassign [center [$block findInst [lindex $order 0]]] head_x head_y
    lassign [center [$block findInst [lindex $order end]]] tail_x tail_y
    set head_distance [expr {abs($head_x - [$scan_in xMin]) + abs($head_y - [$scan_in yMin])}]
    set tail_distance [expr {abs($tail_x - [$scan_in xMin]) + abs($tail_y - [$scan_in yMin])}]
    if {$tail_distance < $head_distance} {
      set order [lreverse $order]
    }
    dict set chains $chain [list $clock $order]
  }
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out through no other flop, nor on a word held for another
# clock domain, whose output would then leave the block as well as cross.
set end_patterns [concat [list $sync_first_stage] $chain_end_avoid]
proc avoided_end {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
dict for {chain entry} $chains {
  lassign $entry clock order
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [avoided_end [lindex $order $position] $end_patterns]} {
    incr position -1
  }
  if {$position < [llength $order] - 1} {
    set order [concat [lrange $order 0 $position-1] [lrange $order $position+1 end] [list [lindex $order $position]]]
    dict set chains $chain [list $clock $order]
  }
}

# Stitch
# SDFH has only QN, so every link inverts. The tie that held scan_out low
# goes, and a buffer beside the last flop drives the port.
set tie_drivers {}
dict for {chain entry} $chains {
  lassign $entry clock order
  set previous [port_net scan_in\[$chain\]]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_q]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tie_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[$block findInst [lindex $order end]] getLocation]
  $buffer setPlacementStatus PLACED
}
global_connect

# Drop the ties and buffers that held the scan outputs low
while {[llength $tie_drivers] > 0} {
  set next {}
  foreach inst [lsort -unique $tie_drivers] {
    if {[$block findInst [$inst getName]] eq "NULL"} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] + [[$iterm getNet] getBTermCount] > 1} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set tie_drivers $next
}

# Chain report
set report [open $reports/scan_chains.rpt w]
puts $report "chain clock flops first last"
dict for {chain entry} $chains {
  lassign $entry clock order
  puts $report "$chain $clock [llength $order] [lindex $order 0] [lindex $order end]"
  puts "scan chain $chain ($clock): [llength $order] flops"
  if {[llength $order] > $scan_max_flops} {
    fail "chain $chain holds [llength $order] flops, over $scan_max_flops"
  }
}
close $report

