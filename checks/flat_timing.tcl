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
  flit_valid {-through {u_demux/flit_valid}} \
  top_to_demux {-through {u_demux/flit_valid u_demux/flit_accept u_demux/flit_hmask* u_demux/flit_vmask* u_demux/rst_n}}]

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

# Band inputs of the demux against its own minimum input delay
# The demux is closed alone on the promise that a band input changes no
# sooner than its SDC's -min delay after the mean clock arrival at its
# registers. Here the earliest arrival at the first cell behind each band pin
# is taken less that mean, on the whole design, and the margin over the
# promise is reported as a slack. Only a hold session measures it.
if {$check eq "min"} {
  set demux_sdc [open $::env(SDC_DIR)/rxl_demux.$mode.sdc]
  set promised {}
  regexp -line {^set_input_delay \S+ -min ([0-9.]+) \$band_in} [read $demux_sdc] -> promised
  close $demux_sdc
  set band_pins [get_pins -quiet {u_demux/rst_n u_demux/flit_data* u_demux/flit_valid u_demux/flit_accept u_demux/flit_hmask* u_demux/flit_vmask*}]
  # With ideal clocks every register is clocked at 0.
  set demux_arrivals {}
  if {!$routed} {
    set demux_arrivals 0.0
  } elseif {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {scene pins} [::clock_arrival::sinks core_clk] {
      dict for {pin latency} $pins {
        if {[string match u_demux/* [get_full_name $pin]]} {
          lappend demux_arrivals $latency
        }
      }
    }
  }
  if {$promised eq "" || [llength $band_pins] == 0 || [llength $demux_arrivals] == 0} {
    puts "FLAT $mode $corner $check demux_band_min missing promise '$promised' pins [llength $band_pins] registers [llength $demux_arrivals]"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$demux_arrivals] / [llength $demux_arrivals]}]
    set earliest {}
    set unread {}
    foreach band_pin $band_pins {
      set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $band_pin]] -filter "direction == input"]
      foreach load $loads {
        if {[string match u_demux/* [get_full_name $load]] && ![get_property $load is_hierarchical]} {
          with_output_to_variable text [list report_arrival -digits 3 $load]
          # Lines read "(core_clk ^) r early:late f early:late".
          set arrival {}
          foreach line [split $text \n] {
            if {[string match "(core_clk *" [string trim $line]]} {
              foreach {match early} [regexp -all -inline {[rf] (-?[0-9.]+):-?[0-9.]+} $line] {
                lappend arrival $early
              }
            }
          }
          if {[llength $arrival] == 0} {
            lappend unread [get_full_name $load]
            continue
          }
          set value [expr {[tcl::mathfunc::min {*}$arrival] - $mean}]
          if {$earliest eq "" || $value < [lindex $earliest 0]} {
            set earliest [list $value [get_full_name $band_pin] [get_full_name $load]]
          }
        }
      }
    }
    if {[llength $unread] > 0 || $earliest eq ""} {
      puts "FLAT $mode $corner $check demux_band_min unread [llength $unread] [lrange $unread 0 4]"
    } else {
      lassign $earliest value band_pin load
      set margin [expr {($value - $promised) * 1e-3}]
      puts [format "FLAT %s %s %s demux_band_min %.4f %s %s" $mode $corner $check $margin $band_pin $load]
      set report [open $report_file a]
      puts $report [format "demux band inputs: earliest arrival %.1f ps after the mean clock arrival of %.1f ps at the demux registers (%d of them), at %s (%s), against the promised %s ps" \
        $value $mean [llength $demux_arrivals] $band_pin $load $promised]
      close $report
    }
  }
}
