source [file join [file dirname [info script]] load.tcl]

# First global route of the placed level, for its congestion only
open_checkpoint 4_place
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose
report_wire_length -global_route -summary > $reports/global_route_length.rpt
