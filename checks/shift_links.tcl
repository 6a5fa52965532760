# Scan chain links timed in shift at the fast corner, in OpenSTA with the
# kit's own Liberty
#
# Every scan flop must see a rising core_clk or ring_clk edge, and every link
# into a flop's scan input must have a hold check between rising edges with
# positive slack.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$release
  }
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$master.lib
}

# One level, or the top with its partitions' netlists as hierarchy, so that
# the links across a partition's edge meet real flops
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)
foreach {instance spef} $::env(SPEFS) {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$instance eq $::env(LEVEL)} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

# Scan flops and their clock edges
set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set rising {}
set without 0
foreach flop $flops {
  set clock_pin [get_pins -of_objects $flop -filter "direction == input && name == CLK"]
  if {[finite [get_property $clock_pin arrival_max_rise]]} {
    dict set rising [get_full_name $flop] 1
  } else {
    incr without
  }
}

# Links: every scan input of a flop
set links [get_pins -of_objects $flops -filter "direction == input && name == SI"]

# Hold check of each link between rising edges
set out [open $::env(LINKS) w]
puts $out "link\tstart\tslack_ps"
set timed 0
set untimed 0
set worst 1e30
set worst_link ""
set untimed_levels {}
foreach link $links {
  set name [get_full_name $link]
  set ends [find_timing_paths -path_delay min -to $link -group_path_count 1 -endpoint_path_count 1]
  set ok 0
  if {[llength $ends]} {
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set slack [get_property $end slack]
    set start_cell [file dirname $start]
    set start_rise [expr {[get_property [get_property $end startpoint_clock] name] ne "" &&
                          ([string match */CLK $start] ? [dict exists $rising $start_cell] : 1)}]
    if {[finite $slack] && $start_rise} {
      set ok 1
    }
  }
  if {$ok} {
    incr timed
    puts $out [format "%s\t%s\t%.2f" $name $start $slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_link $name
    }
  } else {
    incr untimed
    puts $out "$name\t-\tuntimed"
    dict incr untimed_levels [expr {[string first / $name] == [string last / $name] ? $::env(LEVEL) : [lindex [split $name /] 0]}]
  }
}
close $out

# Counts by level: the top's own flops, and each partition instance's
set levels {}
foreach flop $flops {
  set name [get_full_name $flop]
  set level [expr {[string first / $name] < 0 ? $::env(LEVEL) : [lindex [split $name /] 0]}]
  dict incr levels $level
  if {![dict exists $rising $name]} {
    dict lappend levels_without $level $name
  }
}
dict for {level count} $levels {
  set missing [expr {[info exists levels_without] && [dict exists $levels_without $level] ? [llength [dict get $levels_without $level]] : 0}]
  puts [format "SHIFT FLOPS %s: %d, with a rising edge %d, without %d" $level $count [expr {$count - $missing}] $missing]
}

dict for {level count} $untimed_levels {
  puts "SHIFT UNTIMED $level: $count links"
}

set flop_count [llength $flops]
set with [expr {$flop_count - $without}]
puts [format "SHIFT LINKS %s: flops %d, with a rising edge %d, without %d; links %d, timed %d, untimed %d; worst hold %s ps at %s" \
  $::env(LEVEL) $flop_count $with $without [llength $links] $timed $untimed \
  [expr {$timed ? [format %.2f $worst] : "none"}] $worst_link]
if {$without || $untimed || ($timed && $worst < 0)} {
  puts "SHIFT LINKS FAIL"
} else {
  puts "SHIFT LINKS PASS"
}
