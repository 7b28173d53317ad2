source [file join [file dirname [info script]] setup.tcl]
load_stage 5_place

# GLOBAL ROUTE
# A trial route of the placed design for its congestion map. Its wires are not kept.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file delete -force $build/5_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/5_congestion.rpt
