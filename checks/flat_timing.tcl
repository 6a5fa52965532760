# Flat timing of rxl_top with its partitions, one mode and corner a session

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {SS max FF min} $corner]
set report_file $::env(REPORT_FILE)

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Every level's netlist, linked with the partitions kept as hierarchy
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier rxl_top

# Parasitics: the top's own, then each partition instance's
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "rxl_top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

report_parasitic_annotation

# Constraints
# A routed design has its clock trees, so the port budgets count from their
# mean arrival. A placed one is timed with ideal clocks.
set routed [expr {$::env(FLAT_STAGE) eq "routed"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_DIR)/rxl_top.$mode.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

# The register files have only a typical view. The partitions' own
# constraints derate them by 10%, and the top's do not reach inside.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Paths across the partition edges
set crossings [dict create \
  release {-through {u_sublink*/flags*} -through {u_sublink*/rd_en}} \
  check {-through {u_sublink*/crc*}} \
  sublink_to_demux {-through {u_demux/flit_data*}} \
  flit_accept {-through {u_demux/flit_accept}} \
  flit_valid {-through {u_demux/flit_valid}}]

set report [open $report_file w]
puts $report "flat timing of rxl_top, $mode mode, $corner corner, [expr {$routed ? {routed, extracted parasitics, propagated clocks} : {placed, estimated parasitics, ideal clocks}}]"
close $report
dict for {name selection} $crossings {
  set options {}
  set missing {}
  foreach {option pattern} $selection {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      lappend missing $pattern
    }
    lappend options $option $pins
  }
  if {[llength $missing] > 0} {
    puts "FLAT $mode $corner $check $name missing $missing"
    continue
  }
  if {[catch {find_timing_paths -path_delay $check -group_path_count 1 {*}$options} paths] || [llength $paths] == 0} {
    puts "FLAT $mode $corner $check $name no_path"
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e9}]
  puts [format "FLAT %s %s %s %s %.4f %s %s" $mode $corner $check $name $slack \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  report_checks -path_delay $check -group_path_count 1 -fields {fanout capacitance slew} -digits 1 {*}$options >> $report_file
}

# Whole design
set worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e9}]
puts [format "FLAT %s %s %s worst %.4f tns %.4f" $mode $corner $check $worst $total]
report_checks -path_delay $check -group_path_count 3 -digits 1 >> $report_file
