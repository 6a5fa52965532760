# Synthesis of one level: gatesyn tools/synth.tcl LEVEL, from the project's root

set level [lindex $argv 0]
set rtl_list [dict get {rxl_top rtl/top.f rxl_sublink rtl/sublink.f rxl_demux rtl/demux.f} $level]
set out build/$level/synth
file mkdir $out
set_thread_count 4

# Libraries: the slow corner in RVT and LVT, then the register files, whose
# Liberty is in ns. The partition boundary registers have 150 ps from the
# clock to the pin, which an RVT flop and its output inverter miss at SS.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
foreach vt {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
set macros [dict get {rxl_top {} rxl_sublink fakeregfile_64x64 rxl_demux fakeregfile_128x64} $level]
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_lef [concat $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef [lmap macro $macros { string cat $lef_dir/$macro.lef }]]

# Cells
# DFFHQx4 has no scan twin, and the layout swaps every DFFHQN for an SDFH
# after the floorplan, so synthesis maps to DFFHQN only. The thin x1p sizes
# are barred as in the platform's own flow, and so are the xp sizes but in
# the sublink, whose utilisation target its wide datapath meets only with
# them.
set dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7*}
if {$level ne "rxl_sublink"} {
    lappend dont_use *xp*_ASAP7*
}
set_dont_use $dont_use

# Registers keep their names and polarity so that equivalence pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# The partitions are hardened apart, so the top sees them as black boxes.
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match //* $line] && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_file
if {![llength $sources]} {
    error "$rtl_list names no source"
}
if {$level eq "rxl_top"} {
    read_rtl -top $level -blackbox rxl_sublink -blackbox rxl_demux -ignore_assertions $sources
} else {
    read_rtl -top $level -ignore_assertions $sources
}
set_reset_inputs [dict get {rxl_top {core_rst_n ring_rst_n} rxl_sublink rst_n rxl_demux rst_n} $level]
link_design $level

# Instantiated clock gates stay, also one that the RTL holds open
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints
# Port budgets count from the registers' mean clock arrival, not from the
# clock pin, so the tree estimate is switched off with a zero latency.
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
set_clock_latency 0 [all_clocks]

# The sublink is built at high effort for its area
if {$level eq "rxl_sublink"} {
    synthesize -effort high -stages $out/stages
} else {
    synthesize -stages $out/stages
}

# Netlist and reports
write_netlist $out/$level.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt

# Cell counts; macros and partitions are the cells outside the kit
set kit_cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]]
set count [open $out/cell_count.txt w]
puts $count "level $level"
puts $count "cells [llength [get_cells *]]"
puts $count "kit_cells $kit_cells"
puts $count "lvt_cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_L" *]]"
puts $count "slvt_cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]"
close $count
