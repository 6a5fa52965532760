# Kit, libraries and level settings for every stage

set level $::env(LEVEL)
set rev $::env(REV)
set results $::env(RESULTS_DIR)
set reports $results/reports
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $reports
source $flow_dir/settings/$level.tcl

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

# One corner a session, the slow one unless the views ask for another
# The register files have only a typical view, so the SDC derates them.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_role [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$master.lib
}
foreach lib [split [string trim [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty [string map [list _slow.lib _$corner_role.lib] $lib] }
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
