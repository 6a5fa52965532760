# Placed netlist and estimated parasitics of one level, for flat timing

set platform $::env(PLATFORM_DIR)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}

# Slow corner libraries
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}

# Placement, wires priced as the flow prices them
read_def $::env(DEF_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_FILE)
puts "estimated parasitics of [file tail $::env(DEF_FILE)] in $::env(SPEF_FILE)"
