# Metal-only ECO of release 2.1 on the routed top: positional ring addressing
# on the top's spare gates. Every command word leaves the output register with
# its node field one less, and the frame compare looks for node 127 there. No
# cell is added, removed, resized or moved.

set analysis_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]

read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set report [open $reports/ring_eco.rpt w]

# Instances by their names without the layout's escapes
set insts {}
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}

proc inst {name} {
  global insts
  if {![dict exists $insts $name]} {
    fail "no instance $name"
  }
  return [dict get $insts $name]
}

proc register {name} {
  global insts
  set prefix "$name\$"
  set found [lmap key [dict keys $insts] {expr {[string first $prefix $key] == 0 ? $key : [continue]}}]
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $name"
  }
  set register [dict get $insts [lindex $found 0]]
  if {![string match SDFH* [[$register getMaster] getName]]} {
    fail "[$register getName] is a [[$register getMaster] getName], not a scan flop with QN"
  }
  return $register
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$net getName] has no driver"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is open"
  }
  return $net
}

# Nets of the ring's output stage
# Each scan flop has only QN. The D net of ring_out_valid is word_valid
# ANDed with the ring's reset, so with word_is_data's QN it tells a command
# word in the input register.
set nets [dict create]
dict set nets valid [pin_net [register {u_ring.ring_out_valid}] D]
dict set nets word_is_data_n [pin_net [register {u_ring.word_is_data}] QN]
foreach bit {0 1 2 3 4 5 6} {
  set field_bit [expr {$bit + 8}]
  set word [register "u_ring.word\[$field_bit\]"]
  set output [register "u_ring.ring_out_data\[$field_bit\]"]
  dict set nets word_node_n$bit [pin_net $word QN]
  dict set nets next_node$bit [pin_net $output D]
  dict set nets out_node_n$bit [pin_net $output QN]
  dict set nets out_node$bit [$block findNet "ring_out_data\[$field_bit\]"]
  if {[dict get $nets out_node$bit] eq "NULL"} {
    fail "no net ring_out_data\[$field_bit\]"
  }
  dict set output_registers $bit $output
}

# Spare gates
# signal, group, cell and the signal on each input. A pin that is not listed
# stays on its group's tie net. Each command word's node field is decremented
# by a borrow chain: borrow k is high when the word is a command word and
# node bits 0 to k-1 are all 0. Bit k then leaves inverted, either by an XOR
# with its borrow or by an AO22 that selects the word's own QN. Group 3 lies
# 125 um from the ring, so the flops' QN and the weak OAI21 output that it
# reads come through the buffers of groups 0 to 2, which keeps slew below
# the limit. The groups further east are left whole.
set spare_gates {
  command_n              0 u_nand2        {A valid B word_is_data_n}
  command                0 u_nor2         {A command_n}
  word_node0             0 u_inv          {A word_node_n0}
  new_node0              0 u_ao22         {A1 next_node0 A2 command_n B1 word_node_n0 B2 command}
  new_node3              0 g_xor[0].u_xor {A next_node3 B borrow3}
  next_node6_repeated    0 u_buf          {A next_node6}
  borrow1                1 u_nor2         {A command_n B word_node0}
  borrow2_n              1 u_nand2        {A borrow1 B word_node_n1}
  word_node2             1 u_inv          {A word_node_n2}
  new_node1              1 g_xor[0].u_xor {A next_node1 B borrow1}
  new_node2              1 u_ao22         {A1 next_node2 A2 borrow2_n B1 word_node_n2 B2 borrow2}
  word_node_n5_repeated  1 u_buf          {A word_node_n5}
  borrow2                2 u_inv          {A borrow2_n}
  borrow3                2 u_nor2         {A borrow2_n B word_node2}
  borrow4_n              2 u_nand2        {A borrow3 B word_node_n3}
  new_node4              2 u_ao22         {A1 next_node4 A2 borrow4_n B1 word_node_n4 B2 borrow4}
  new_node5              2 g_xor[0].u_xor {A next_node5 B borrow5}
  word_node_n4_repeated  2 u_buf          {A word_node_n4}
  borrow4                3 u_inv          {A borrow4_n}
  borrow5                3 u_ao22         {A1 borrow4 A2 word_node_n4_repeated}
  borrow6_n              3 u_nand2        {A borrow5 B word_node_n5_repeated}
  borrow6                3 u_nor2         {A borrow6_n}
  new_node6              3 g_xor[0].u_xor {A next_node6_repeated B borrow6}
}

# Every spare gate must still be free: inputs on the group's tie net and no
# load on its output. Synthesis gave each output a net of its own, which the
# ECO takes away.
foreach {signal group cell inputs} $spare_gates {
  set gate [inst "g_spare\[$group\].u_group.$cell"]
  set tie [pin_net [inst "g_spare\[$group\].u_group.u_tie_lo"] L]
  foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        fail "spare [$gate getName] drives [$net getName] already"
      }
    } elseif {$net ne $tie} {
      fail "spare [$gate getName]/[[$iterm getMTerm] getName] is not on its tie net"
    }
  }
}

global_route -start_incremental

# New nets
set changed_nets {}
set new_nets {}
foreach {signal group cell inputs} $spare_gates {
  set net [odb::dbNet_create $block ring_eco_$signal]
  $net setSigType SIGNAL
  dict set nets $signal $net
  lappend new_nets $net
}

# Spare gates onto the new nets
set removed_nets {}
puts $report "spare gate mapping"
foreach {signal group cell inputs} $spare_gates {
  set gate [inst "g_spare\[$group\].u_group.$cell"]
  set tie [pin_net [inst "g_spare\[$group\].u_group.u_tie_lo"] L]
  $gate setDoNotTouch 0
  $tie setDoNotTouch 0
  if {[lsearch -exact $changed_nets $tie] < 0} {
    lappend changed_nets $tie
  }
  set line {}
  foreach {pin name} $inputs {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $nets $name]
    lappend line "$pin [[dict get $nets $name] getName]"
    if {[lsearch -exact $new_nets [dict get $nets $name]] < 0 && [lsearch -exact $changed_nets [dict get $nets $name]] < 0} {
      lappend changed_nets [dict get $nets $name]
    }
  }
  set output [$gate findITerm Y]
  set unused [$output getNet]
  $output disconnect
  if {$unused ne "NULL"} {
    lappend removed_nets [$unused getName]
    odb::dbNet_destroy $unused
  }
  $output connect [dict get $nets $signal]
  $gate setDoNotTouch 1
  $tie setDoNotTouch 1
  puts $report [format "  %-22s %-40s %-15s %s" $signal [$gate getName] [[$gate getMaster] getName] [join $line {, }]]
}

# Output register inputs
# The old input net of each node bit keeps its driver and now feeds the
# spare gate that makes the new input.
puts $report "output register inputs"
foreach bit {0 1 2 3 4 5 6} {
  set output [dict get $output_registers $bit]
  set old [dict get $nets next_node$bit]
  [$output findITerm D] disconnect
  [$output findITerm D] connect [dict get $nets new_node$bit]
  puts $report "  [$output getName]/D from [$old getName] to ring_eco_new_node$bit"
}

# Frame compare
# The compare read the node field on ring_out as all 0. Each of its inputs
# moves to the output register's other polarity, so that it reads all 1
# (node 127). The port's driver and the scan chain keep their pins.
puts $report "frame compare inputs"
foreach bit {0 1 2 3 4 5 6} {
  set true_net [dict get $nets out_node$bit]
  set low_net [dict get $nets out_node_n$bit]
  set port_driver [[driver $true_net] getInst]
  set moves {}
  foreach iterm [$low_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $inst eq $port_driver || $pin eq "SI"} {
      continue
    }
    lappend moves $iterm $true_net
  }
  foreach iterm [$true_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend moves $iterm $low_net
  }
  if {[llength $moves] != 2} {
    fail "node bit $bit has [expr {[llength $moves] / 2}] compare inputs, where one is expected"
  }
  foreach {iterm net} $moves {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts $report "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
  }
  lappend changed_nets $true_net $low_net
}
foreach bit {0 1 2 3 4 5 6} {
  lappend changed_nets [dict get $nets next_node$bit]
}

# Wires of every net whose pins changed are drawn again, the tie nets'
# included, since their old wires still reach the moved pins.
set changed_nets [lsort -unique $changed_nets]
puts $report "nets with changed pins [llength $changed_nets]: [join [lmap net $changed_nets {$net getName}] { }]"
puts $report "new nets [llength $new_nets]"
puts $report "spare output nets removed [llength $removed_nets]: [join $removed_nets { }]"
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/ring_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set open_nets [wiring_faults]
if {$open_nets > 0} {
  fail "$open_nets wiring faults after the ECO route"
}
check_placement

# Timing on extracted wires
extract_wires $results/ring_eco.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $results/ring_eco.spef
set open_scan_inputs 0
set cells_legal 1
source $flow_dir/checks.tcl
save_checkpoint 7_fill

foreach scene [sta::scenes] {
  puts $report [format "after %s setup %.1f ps hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# Electrical figures and wire length of every new net
puts $report "new nets: fanout, wire length, load and slew at the slow corner"
set longest 0
foreach net $new_nets {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
  }
  set longest [expr {max($longest, $length)}]
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  puts $report [format "  %-30s fanout %d  wire %6.1f um  slew %5.1f ps" [$net getName] \
    [expr {[llength [$net getITerms]] - 1}] $length [get_property $pin slew_max]]
}
puts $report [format "longest new net %.1f um" $longest]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/ring_eco_limits.rpt
set limits [open $reports/ring_eco_limits.rpt]
set violators [regexp -all {VIOLATED} [read $limits]]
close $limits
if {$violators > 0} {
  fail "$violators pins break the slew, load or fanout limit, see $reports/ring_eco_limits.rpt"
}
foreach bit {0 1 2 3 4 5 6} {
  set pins [get_pins -of_objects [get_nets ring_eco_new_node$bit] -filter "direction == input"]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to $pins] 0]
    puts $report [format "ring_out_data\[%d\] D, %s: slack %.1f ps from %s" [expr {$bit + 8}] $side \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
close $report
