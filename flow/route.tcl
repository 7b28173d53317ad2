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
# that ran round the line-buffer macros reached 1.06 and 1.09 ns at sign-off's slow corner. In
# release 1.2 the routed repair's first round left two pins at or over its limit less the margin,
# and its next three rounds buffered the same two nets again, each time with the new repeaters
# where the wires went round the macros; each round was undone by the repair's own rule, as it
# left the count of pins at the limit unchanged (RCX-0912), and the rounds ended short of the
# target (RCX-0970). This check then sized the two drivers up, which left 0.992 ns at sign-off.
# The edges are therefore read here with the capacitance raised as sign-off raises it, data edges
# against 93% of their limit (0.93 ns) and clock edges against their limit. The driver of each pin
# over that takes the next size of its kind. Its nets, and those of any cell that the legalizer
# moved to make room, are routed anew. This timer reads some edges lower than sign-off: at
# rebuffer1141/A of release 1.3 it read under 0.93 ns where sign-off read 0.9855 ns. Reading the
# edges with OpenROAD's timer (flow/edge_check.tcl, make edge_report), which equals sign-off's
# reading, caught that pin, but the layouts of both trials then failed the final stage's
# line-buffer clock lead check (-0.16 ns), so it reports only.
set data_share 0.93
set clock_share 1.0
proc sdc_transition_limits {} {
    set channel [open $::env(FLOW_SDC)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} $text -> data] ||
        ![regexp -line {^set_max_transition -clock_path ([0-9.]+) \[all_clocks\]} $text -> clock]} {
        error "edges: no data and clock transition limits in $::env(FLOW_SDC)"
    }
    list $data $clock
}
lassign [sdc_transition_limits] data_limit clock_limit
set data_limit [expr {$data_share * $data_limit}]
set clock_limit [expr {$clock_share * $clock_limit}]

proc slow_edge_violations {build rules data_limit clock_limit} {
    extract_parasitics -ext_model_file $rules
    write_spef $build/7_route_check.spef
    scale_spef $build/7_route_check.spef $build/7_route_check_slow.spef 1.12
    read_spef -corner slow $build/7_route_check_slow.spef
    set_max_transition $data_limit [current_design]
    set_max_transition -clock_path $clock_limit [all_clocks]
    report_check_types -max_slew -violators > $build/7_route_edges.rpt
    set count [sta::max_slew_violation_count]
    lassign [sdc_transition_limits] data clock
    set_max_transition $data [current_design]
    set_max_transition -clock_path $clock [all_clocks]
    set channel [open $build/7_route_edges.rpt]
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    if {[llength $pins] != $count} {
        error "edges: [llength $pins] pins read from $build/7_route_edges.rpt, $count over the limit"
    }
    return $pins
}

# The next larger drive of a cell's kind that layout may use, or "" if there is none.
proc next_drive {master_name} {
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master_name -> kind size]} {
        return ""
    }
    set best ""
    set best_size 1000
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> other other_size]} continue
            if {$other ne $kind || $other_size <= $size || $other_size >= $best_size} continue
            set skip 0
            foreach pattern $::env(LAYOUT_DONT_USE_CELLS) {
                if {[string match $pattern [$master getName]]} {
                    set skip 1
                }
            }
            if {$skip} continue
            set best [$master getName]
            set best_size $other_size
        }
    }
    return $best
}

# A data pin's driver takes the next size of its kind. A clock pin's wire is long and its edge is
# set by the wire itself (a buf_8 sized up to buf_16 left 0.54 ns), so a buf_8 goes halfway along
# it and drives the net's pins over the limit; so does any pin whose driver is already the
# largest. Up to three rounds, each with its nets routed anew.
set edge_round 0
set repeater_index 0
while {1} {
    set edge_pins [slow_edge_violations $build $::env(RCX_RULES) $data_limit $clock_limit]
    puts "edges on sign-off's capacitance, round $edge_round: [llength $edge_pins] pins over $data_limit ns (data) or $clock_limit ns (clock)"
    if {![llength $edge_pins]} break
    if {$edge_round == 3} {
        error "edges: [join $edge_pins {, }] over $data_limit ns (data) or $clock_limit ns (clock) on sign-off's capacitance after 3 rounds"
    }
    incr edge_round
    set resized {}
    set repeated {}
    foreach pin $edge_pins {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "edges: $pin has no driving cell"
        }
        set master [next_drive [[$driver getMaster] getName]]
        if {[$net getSigType] eq "CLOCK" || $master eq ""} {
            dict lappend repeated [$net getName] $pin
        } elseif {![dict exists $resized [$driver getName]]} {
            dict set resized [$driver getName] [list $driver $master $pin]
        }
    }
    remove_fillers
    global_route -start_incremental
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    set changed {}
    dict for {name entry} $resized {
        lassign $entry driver master pin
        puts "edges: $name [[$driver getMaster] getName] to $master for $pin"
        $driver swapMaster [[ord::get_db] findMaster $master]
        lappend changed $driver
    }
    dict for {net_name pins} $repeated {
        set net [$block findNet $net_name]
        set dbu [$block getDbUnitsPerMicron]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] dx dy
            }
        }
        set xs [lmap pin $pins { lindex [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation] 0 }]
        set ys [lmap pin $pins { lindex [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation] 1 }]
        set x [expr {($dx + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
        set y [expr {($dy + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
        set kind [expr {[$net getSigType] eq "CLOCK" ? "clkbuf" : "buf"}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
            -location [list $x $y] -buffer_name ${kind}_edge_$repeater_index -net_name ${kind}net_edge_$repeater_index
        set repeater ""
        set load [get_pins [lindex $pins 0]]
        set load_iterm [[$block findInst [get_full_name [get_cells -of_objects $load]]] findITerm [get_property $load lib_pin_name]]
        foreach iterm [[$load_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set repeater [$iterm getInst]
            }
        }
        if {$repeater eq "" || [[$repeater getMaster] getName] ne "sg13g2_buf_8"} {
            error "edges: no repeater drives [lindex $pins 0] after insert_buffer"
        }
        puts "edges: [$repeater getName] halfway along $net_name for [join $pins {, }]"
        lappend changed $repeater
        incr repeater_index
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    foreach inst $changed {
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
}
file delete $build/7_route_check.spef $build/7_route_check_slow.spef

set violations [route_markers]
if {$violations > 0} {
    error "detailed route: $violations violations left, see $route_drc"
}
check_antennas -report_file $build/7_route_antennas.rpt

save_stage 7_route
