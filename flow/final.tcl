source [file join [file dirname [info script]] load.tcl]

# Final layout, netlist and parasitics
# The DEF is written before the extraction, which drops the router's patches.
open_checkpoint 7_fill
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
