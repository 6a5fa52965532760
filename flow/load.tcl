# Kit, libraries and level settings for every stage

set level $::env(LEVEL)
set rev $::env(REV)
set results $::env(RESULTS_DIR)
set reports $results/reports
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $reports
source $flow_dir/settings/$level.tcl

# Options of the place-and-route tool
# OpenROAD's commands take none of these. Where the tool has options or
# commands of its own, tools/pnr_options.tcl sets them.
set place_options {}
set first_place_options {}
set repair_design_options {}
set setup_repair_options {}
set hold_repair_options {}
set routed_repair_options {}
set clock_tree_options {}
set port_buffer_options {}
proc wiring_faults {} {
  fail "no check of the routed wiring for this tool"
}
set tool_options [file join [file dirname $flow_dir] tools pnr_options.tcl]
if {[file exists $tool_options]} {
  source $tool_options
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
foreach lef [split [string trim [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : ""}]]] {
  if {$lef ne ""} { read_lef $lef }
}

# Corners
# Floorplan to placement and the views take one corner a session, the slow
# one unless CORNER names another. From the clock tree on, a stage that sets
# analysis_corners before sourcing this file is timed at the slow and the
# fast corner together, so that hold is repaired where it binds. The register
# files have only a typical view, so the SDC derates them.
if {[info exists analysis_corners] && ![info exists ::env(CORNER)]} {
  set corners $analysis_corners
} else {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]
set corner_role [dict get {SS slow TT typical FF fast} $corner]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_libraries {}
proc read_corner_liberty {corner file} {
  global corners corner_libraries
  dict lappend corner_libraries $corner $file
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}
set lib_dir $platform/lib/NLDM
foreach lib_corner $corners {
  # Files by release, as the fast RVT SIMPLE library is there under two names
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_corner_liberty $lib_corner $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$release
    }
  }
  foreach master {fakeregfile_64x64 fakeregfile_128x64} {
    read_corner_liberty $lib_corner $lib_dir/$master.lib
  }
  set role [dict get {SS slow TT typical FF fast} $lib_corner]
  foreach lib [split [string trim [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}]]] {
    if {$lib ne ""} { read_corner_liberty $lib_corner [string map [list _slow.lib _$role.lib] $lib] }
  }
}

proc open_checkpoint {stage} {
  global results platform
  read_db $results/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_dont_use_cells
}

proc set_dont_use_cells {} {
  # Scan flops and clock gates come only from the netlist and the swap.
  # DFFHQx4 has no scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

proc save_checkpoint {stage} {
  global results
  write_def $results/$stage.def
  write_db $results/$stage.odb
}

# Functional and scan shift constraints, each timed at every corner of the
# session. The first set_mode drops what open_checkpoint read into the default
# mode, so the functional SDC is read again.
proc read_modes {} {
  global corners corner_libraries
  set_mode func
  read_sdc $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty [dict get $corner_libraries $corner]
  }
  # A partition whose settings give output_max_transition delivers every
  # output at its pin within that transition, in both modes, so that the
  # top's share of a port budget needs no chain of repair buffers.
  if {[info exists ::output_max_transition]} {
    foreach mode {func shift} {
      set_mode $mode
      set_max_transition $::output_max_transition [all_outputs]
    }
  }
  set_mode func
}

# Electrical repair of every net, scan_en's tree included. The repair passes
# over nets whose value a mode holds, but sign-off holds every net to the
# limits on slew and load, so scan_en is let go for the repair and then held
# again at its value in each mode (0 in func, 1 in shift).
proc repair_electrical {} {
  global repair_design_options
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design {*}$repair_design_options
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
}

# Extraction of the routed wires, written out and read back for the timer
proc extract_wires {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc dict_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}
