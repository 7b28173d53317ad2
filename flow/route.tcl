source [file join [file dirname [info script]] setup.tcl]
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
load_stage 6_clock
set block [ord::get_db_block]

# LAYERS AND GLOBAL ROUTE
# The route keeps to the tracks and may not overflow before detailed routing. Small cuts on the
# lower layers come first, and they are lowered until the route fits, because this placement
# leaves a few gcells near 100% at any setting (larger cuts such as 0.65 on Metal2 and 0.5 on
# Metal3 overflowed at the packer and the rate buffer).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set adjustments {
    {0.15 0.15 0.0 0.1}
    {0.1 0.1 0.0 0.05}
    {0.0 0.0 0.0 0.0}
}
set overflow ""
foreach adjustment $adjustments {
    foreach layer {Metal2 Metal3 Metal4 Metal5} value $adjustment {
        set_global_routing_layer_adjustment $layer $value
    }
    file delete -force $build/7_route_congestion.rpt
    set overflow [route_within_tracks -verbose -congestion_report_file $build/7_route_congestion.rpt]
    if {$overflow eq ""} {
        puts "global route: no overflow with adjustments $adjustment on Metal2 to Metal5"
        break
    }
}
if {$overflow ne ""} {
    error "global route: $overflow"
}
estimate_parasitics -global_routing
report_tns
report_wns

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement

# FILL
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies

# DETAILED ROUTE
set route_drc $build/7_route_drc.rpt
detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 1

# ROUTED TIMING
# Setup, hold and the load limits are repaired again on extracted wires, with the changed nets
# routed anew. Sign-off reads 12% more wire capacitance at the slow corner than this extraction,
# which cost long weakly driven paths up to 0.5 ns, so the setup margin is 0.5 ns and each
# capacitance limit keeps 12% in hand.
repair_on_routes $::env(RCX_RULES) 0.12 0.5 0.05 $route_drc
set violations [route_markers]
if {$violations > 0} {
    error "detailed route: $violations violations left, see $route_drc"
}
check_antennas -report_file $build/7_route_antennas.rpt

save_stage 7_route
