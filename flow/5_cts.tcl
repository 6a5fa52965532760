set analysis_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]

open_checkpoint 4_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Repair may size the scan flops from here on, as the swap has fixed their function.
unset_dont_use {SDFH*}

# Clock wire estimate
# The platform prices clock wires at about 51 ohm/um, where the M5 that the
# tree is routed on has 19, and the tree is then built too deep.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Macro clock pins off the tree
# The tree builder would give the register files a tree of their own, out of
# step with the registers around them. Their clock pins are taken off here
# and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_clock_masters} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    lappend macro_clock_pins [$inst findITerm [get_property $pin lib_pin_name]]
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Clock gates
# Synthesis leaves the smallest RVT gate on every enable. A stronger SLVT one
# drives the leaf buffers under it directly, which shortens the gated
# branches, and with them the whole tree, which waits for the slowest.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $clock_gate_master} {
    $inst swapMaster $gate_master
  }
}

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
report_cts -out_file $reports/cts.rpt

# Macro clock buffers
# Each register file gets a clock buffer of its own beside its clock pins,
# fed from the tree macro_clock_lead levels above the net that feeds the leaf
# buffers of the registers nearest to it, and never from the port's own net.
# A lead of n clocks it about n buffers ahead of those registers, which
# covers its 50 ps input hold, and its read data has some 600 ps to spare
# for that. Only nets that trace back to the clock port through buffers
# alone are used, so no macro is clocked behind a clock gate.
# The net that feeds the buffer driving net, levels more steps up, but never
# the port's own net, which the root buffer alone should load.
proc tree_feed {net levels} {
  set feed NULL
  for {set level 0} {$level <= $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set feed $net
  }
  return $feed
}

proc reaches_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

if {[llength $macro_clock_pins] > 0} {
  set leaves {}
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]] || ![reaches_port $net]} {
      continue
    }
    set feed [tree_feed $net $macro_clock_lead]
    if {$feed ne "NULL"} {
      dict set leaves [$net getName] [list [[[$net getFirstOutput] getInst] getLocation] $feed]
    }
  }
  if {[dict size $leaves] == 0} {
    fail "no leaf of the register tree lies $macro_clock_lead levels below an ungated net"
  }

  set macro_pins {}
  foreach iterm $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
  }
  dict for {macro iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best {}
    dict for {name entry} $leaves {
      lassign [lindex $entry 0] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
        set feed [lindex $entry 1]
      }
    }
    set load_pins {}
    foreach iterm $iterms {
      $iterm connect $feed
      lappend load_pins [get_pins "[get_full_name [get_cells $macro]]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name macro_clock_buffer -net_name macro_clock]
    puts [format "clock tree: %s fed from %s, beside leaf %s" $macro [$feed getName] $best]
  }
}

# Constraints of both modes again with the tree built, so that port delays
# count from the registers' mean clock arrival. The reference register is
# chosen when the SDC is read, so the tree's wires are estimated first, and
# estimated again after it for its loads.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Port buffers
# Every input but a clock meets a buffer first, and every output that a
# partition pin or a register drives leaves through one. Repair leaves alone
# the ports that it has no reason to touch, such as the scan inputs, which
# func mode does not time, and the port options keep it from taking the
# buffers out again.
if {[llength $port_buffer_options]} {
  set_opt_config {*}$port_buffer_options
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT" && ![string match BUF* [$master getName]]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ([$master getType] eq "BLOCK" || [$master isSequential])} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  }
}

# Input registers
# An input from the band has 150 ps inside the block for setup and its hold
# counted from 0 ps, and the clock's spread between early and late takes most
# of that window. The registers behind the input buffers take the SLVT flop
# of their size, whose setup and hold times leave some 12 ps more of it, and
# are kept from repair, which would trade them back for leakage.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach buffer_pin [[$bterm getNet] getITerms] {
    set buffer [$buffer_pin getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D" &&
          [regexp {^(SDFH\w+)_ASAP7_75t_[RL]$} [$master getName] -> base]} {
        [$load getInst] swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        set_dont_touch [get_cells [[$load getInst] getName]]
      }
    }
  }
}

# Repair
repair_electrical
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# Hold repair takes no buffer that the level's settings bar
# (hold_barred_buffers), and only ends that miss the margin get one. The
# partitions pad with SLVT alone, as those lose the least at the slow corner
# for what they add at the fast one: their band inputs have some 20 ps
# between setup and hold at the slow corner, and padding kept in hand there
# is taken from setup. The top pads with RVT, on paths with setup to spare.
set_dont_use $hold_barred_buffers
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
unset_dont_use $hold_barred_buffers
detailed_placement
check_placement
global_connect
set open_scan_inputs 0
set cells_legal 1
source $flow_dir/checks.tcl

save_checkpoint 5_cts

# Reports
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.rpt
source $flow_dir/report.tcl
