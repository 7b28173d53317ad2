source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]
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

# CLOCK WIRE LENGTHS
# Some routed clock nets of release 1.0 ran up to eight times their span round the macro groups,
# and their edges went past the clock transition limit. Each clock net may be at most twice its
# span plus 100 um long, which the router takes first.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} continue
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
    set_net_routing -max_length [format %.0f [expr {2.0 * $span + 100.0}]] [get_nets -quiet [$net getName]]
    incr clock_nets
}
puts "clock wire lengths: $clock_nets nets bounded"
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
# capacitance and transition limit keeps 12% in hand. At the fast corner sign-off reads 12% less,
# which makes hold about 0.04 ns worse than here: a margin of 0.08 ns left 0.072 ns in the final
# stage's reading, so the hold margin is 0.11 ns. The scan controls are free, so that the nets
# they hold constant are repaired too (setup.tcl).
set hold_margin 0.11
via_resistance
# Port budgets count from the mean clock arrival, which the constraints read when the stage was
# loaded, before any wire was estimated. They are read again on the extracted routes, as
# sign-off reads them.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_constraints
with_scan_free {repair_on_routes $::env(RCX_RULES) 0.12 0.5 $hold_margin $route_drc}

# MACRO LEADS ON ROUTES
# The clock stage sets the line-buffer leads on global routes, which read them up to 0.15 ns off
# their routed values. Here they are read on the extracted routes and set again: a pin that leads
# by more than 0.45 ns gets a buffer of its own, and where a line-buffer macro leads by less than
# 0.05 ns each gate's chain gets one more delay buffer. The changed nets are routed anew, and
# timing is repaired again.
set chain_gates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_chain_* [$inst getName]]} continue
    set driver [clock_driver_cell [[$inst findITerm A] getNet]]
    if {$driver ne "" && [regexp {_(slgcp|lgcp)_} [[$driver getMaster] getName]]} {
        dict set chain_gates [$driver getName] $driver
    }
}
set routed_lead_index 0
for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set high {}
    set line_leads {}
    dict for {pin lead} [macro_clock_offsets $build/7_route_macros_$round.rpt] {
        if {$lead > 0.45} {
            lappend high $pin
        }
        if {[string match *u_line_buffer* $pin]} {
            lappend line_leads $lead
        }
    }
    set low [expr {[llength $line_leads] && [tcl::mathfunc::min {*}$line_leads] < 0.05}]
    if {![llength $high] && !$low} break
    remove_fillers
    global_route -start_incremental
    # The tool may append a number to a new buffer's name, so each is found as the new driver.
    set new_cells {}
    foreach entry [macro_clock_pins] {
        lassign $entry iterm port
        set pin "[[$iterm getInst] getName]/${port}_CLK"
        if {$pin ni $high} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
            -buffer_name clkbuf_routed_lead_$routed_lead_index -net_name clknet_routed_lead_$routed_lead_index
        lappend new_cells [clock_driver_cell [$iterm getNet]]
        puts "macro lead on routes: $pin buffered"
        incr routed_lead_index
    }
    if {$low} {
        dict for {name gate} $chain_gates {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [[[$gate findITerm GCLK] getNet] getName] \
                -buffer_name clkbuf_chain_routed_$routed_lead_index -net_name clknet_chain_routed_$routed_lead_index
            set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
                expr {[$load isInputSignal] ? [$load getInst] : [continue]}
            }]
            lappend new_cells {*}$loads
            puts "macro lead on routes: one more delay buffer after $name"
            incr routed_lead_index
        }
    }
    detailed_placement
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 1
    with_scan_free {repair_on_routes $::env(RCX_RULES) 0.12 0.5 $hold_margin $route_drc}
}

# EDGES ON SIGN-OFF'S CAPACITANCE
# The repairs keep 12% of each edge limit in hand on this extraction, yet in a trial two long nets
# that ran round the line-buffer macros reached 1.06 and 1.09 ns at sign-off's slow corner, and a
# routed repair with twice that share did not see them. The edges are read here with the
# capacitance raised as sign-off raises it, and the driver of each pin over the limit takes the
# next size, with its nets routed anew.
proc slow_edge_violations {build rules} {
    extract_parasitics -ext_model_file $rules
    write_spef $build/7_route_check.spef
    scale_spef $build/7_route_check.spef $build/7_route_check_slow.spef 1.12
    read_spef -corner slow $build/7_route_check_slow.spef
    report_check_types -max_slew -violators > $build/7_route_edges.rpt
    set channel [open $build/7_route_edges.rpt]
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "edges: [llength $pins] pins read from $build/7_route_edges.rpt, [sta::max_slew_violation_count] over the limit"
    }
    return $pins
}

set next_size {buf_1 buf_2 buf_2 buf_4 buf_4 buf_8 buf_8 buf_16 inv_1 inv_2 inv_2 inv_4 inv_4 inv_8 inv_8 inv_16}
set edge_pins [slow_edge_violations $build $::env(RCX_RULES)]
puts "edges on sign-off's capacitance: [llength $edge_pins] pins over the limit"
if {[llength $edge_pins]} {
    set resized {}
    foreach pin $edge_pins {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_((buf|inv)_[0-9]+)$} [[$driver getMaster] getName] -> size]} {
            error "edges: $pin is not driven by a buffer or an inverter"
        }
        if {![dict exists $next_size $size]} {
            error "edges: the driver of $pin is already sg13g2_$size"
        }
        lappend resized [list $driver sg13g2_[dict get $next_size $size] $pin]
    }
    remove_fillers
    global_route -start_incremental
    foreach entry $resized {
        lassign $entry driver master pin
        puts "edges: [$driver getName] [[$driver getMaster] getName] to $master for $pin"
        $driver swapMaster [[ord::get_db] findMaster $master]
    }
    detailed_placement
    foreach entry $resized {
        foreach iterm [[lindex $entry 0] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 1
    set edge_pins [slow_edge_violations $build $::env(RCX_RULES)]
    puts "edges on sign-off's capacitance after resizing: [llength $edge_pins] pins over the limit"
    if {[llength $edge_pins]} {
        error "edges: [join $edge_pins {, }] over the transition limit on sign-off's capacitance"
    }
}
file delete $build/7_route_check.spef $build/7_route_check_slow.spef

set violations [route_markers]
if {$violations > 0} {
    error "detailed route: $violations violations left, see $route_drc"
}
check_antennas -report_file $build/7_route_antennas.rpt

save_stage 7_route
