# rxl_demux, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is 0 whenever the block runs in func, so every scan mux and clock
# gate test pin is timed in its functional state. The scan exceptions rest
# on this held value (the reference document
# "A violation removed by a false path must keep its exclusion reason",
# written in Korean, section "Tying the exclusion reason to its mode").
set_case_analysis 0 [get_ports scan_en]

# Drive, load and derates
# The register files have only a typical view, so they take 10% where cells
# take 5%.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# North: switch bus and its credits
# These pins are the block's own switch ports one level up. The top allows
# 440 ps outside the block and spends 40 ps more on its port buffer and the
# 6 um of wire up to the block's edge.
set north_in [get_ports sw_credit*]
set north_out [get_ports {sw_valid sw_vc* sw_sop sw_eop sw_count* sw_data*}]
set_input_delay {*}$core -max 480 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 480 $north_out
set_output_delay {*}$core -min 0 $north_out

# South: top band
# Every other port is registered on both sides of the boundary. An input
# reaches its register within 150 ps of the pin and an output leaves its
# register within 150 ps of the clock, so 738.8 ps of the period lies outside.
# An input changes no sooner than 20 ps after the clock at FF, because the
# fastest register that can drive it, an SLVT scan flop with its output
# inverter, takes 24 ps with the early derate. The top holds each band path
# into the demux to that minimum.
set band_in [get_ports {rst_n flit_data* flit_valid flit_accept flit_hmask* flit_vmask*}]
set band_out [get_ports {free_slot* free_desc* err_slot err_desc err_credit}]
set_input_delay {*}$core -max 738.8 $band_in
set_input_delay {*}$core -min 20 $band_in
set_output_delay {*}$core -max 738.8 $band_out
set_output_delay {*}$core -min 0 $band_out

# Scan ports
# The scan ports have no budget in func. They keep their shift delays, so that
# no port is left unconstrained, and the false paths below take them out.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max 5000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 5000 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# With scan_en at 0 no flop selects its scan input, so scan_in feeds no
# captured data and scan_out carries nothing the top reads in func. Both
# ends are timed in shift mode (same document, section "Tying the exclusion reason to its
# mode"). The chains exist only once the layout has swapped in the scan
# flops (their SI pins), so before that there is no path to cut.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
    set_false_path -from $scan_in
    set_false_path -to $scan_out
}
