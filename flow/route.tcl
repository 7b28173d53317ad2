set ::flow_dir [file dirname [info script]]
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
puts "clock wire lengths: [bound_clock_wires] nets bounded"

# GAP CLOCK NETS
# The net from each door buffer to its channel buffer is held to Metal4, the only clock layer that
# runs along a gap. The 2.4 um line-buffer gap fits four Metal4 tracks (792.00 to 793.44 um) and
# four Metal2 tracks. Metal5 is free there only for wrong-way wire, in a strip between the macro
# grids' strap ends (787.4 to 798.3 um). At placement seed 3 signals took all four Metal4 tracks,
# and clknet_door_5 wove through that strip in 62 Metal5 pieces over both macros. The signals
# that crossed the stack there on Metal5 (13 of 21 nets) were then left too little room, and after
# the edge repair net1786 shorted net10435 over macro 1. A held net goes first and keeps its track.
set gap_nets {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_door_* [$inst getName]]} {
        lappend gap_nets [[$inst findITerm X] getNet]
    }
}
keep_nets_to_layers $gap_nets Metal4
puts "gap clock nets: [llength $gap_nets] held to Metal4"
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
# A route that ends its rounds with markers left is called again from its own wires, up to two
# more times. At seed 1 of the 150 MHz grade the route after an edge fix left four shorts on
# Metal5 over a line-buffer macro, and the extraction after it stops on shorts.
proc route_in_detail {} {
    global route_drc
    for {set call 0} {$call < 3} {incr call} {
        file delete -force $route_drc
        detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 1
        if {![file exists $route_drc]} {
            error "detailed route: no marker report written to $route_drc"
        }
        set channel [open $route_drc]
        set markers [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        if {$markers == 0} {
            return
        }
        puts "detailed route: $markers markers left after call [expr {$call + 1}]"
    }
}

set route_drc $build/7_route_drc.rpt
route_in_detail

# ROUTED TIMING
# Setup, hold and the load limits are repaired again on extracted wires, with the changed nets
# routed anew. Sign-off reads 12% more wire capacitance at the slow corner than this extraction,
# which cost long weakly driven paths up to 0.5 ns, so the setup margin is 0.5 ns and each
# capacitance and transition limit keeps 12% in hand. At the fast corner sign-off reads 12% less,
# which makes hold about 0.04 ns worse than here: a margin of 0.08 ns left 0.072 ns in the final
# stage's reading, so the hold margin is 0.11 ns. The scan controls are free, so that the nets
# they hold constant are repaired too (setup.tcl).
set hold_margin 0.11
proc repair_routed {} {
    global hold_margin route_drc
    with_scan_free {repair_on_routes $::env(RCX_RULES) 0.12 0.5 $hold_margin $route_drc}
}
via_resistance
# Port budgets count from the mean clock arrival, which the constraints read when the stage was
# loaded, before any wire was estimated. They are read again on the extracted routes, as
# sign-off reads them.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_constraints
with_scan_free {report_checks -path_delay max -group_path_count 3 -corner slow > $build/7_route_first_setup.rpt}
repair_routed

# MACRO LEADS ON ROUTES
# The clock stage sets the line-buffer leads on global routes, which read them up to 0.3 ns off
# their routed values. Here they are read on the extracted routes and set again so that every
# lead keeps 0.05 ns inside its window of 0 to 0.5 ns after the later reroutes: a pin that leads
# by more than 0.40 ns gets a buffer of its own, and a pin that leads by less than 0.10 ns moves
# up to the net above its leaf. Only where a line-buffer pin can't move and leads by less than
# 0.05 ns does each gate's chain get one more delay buffer, which delays some 500 registers
# (release 1.4 left line-buffer macro 5 at 0.030 ns after two such buffers). The changed nets
# are routed anew, and timing is repaired again.
set chain_gates {}
foreach entry [macro_clock_pins] {
    lassign $entry iterm port
    foreach pin [chain_clock_pins [$iterm getInst] $port] {
        set inst [$block findInst [lindex [split $pin /] 0]]
        set driver [clock_driver [[$inst findITerm CLK] getNet]]
        if {$driver ne "" && [regexp {_(slgcp|lgcp)_} [[$driver getMaster] getName]]} {
            dict set chain_gates [$driver getName] $driver
        }
    }
}
set routed_lead_index 0
# Reads the leads on the extracted routes and sets them again, in up to three rounds numbered from
# first; returns 1 if it changed the clock trees.
proc trim_macro_leads {first} {
    global build block chain_gates routed_lead_index route_drc hold_margin
    set changed 0
    for {set round $first} {$round < $first + 3} {incr round} {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
        set high {}
        set low {}
        dict for {pin lead} [macro_clock_offsets $build/7_route_macros_$round.rpt] {
            if {$lead > 0.40} {
                lappend high $pin
            } elseif {$lead < 0.10} {
                lappend low [list $pin $lead]
            }
        }
        if {![llength $high] && ![llength $low]} {
            return $changed
        }
        set changed 1
        remove_fillers
        global_route -start_incremental
        # The tool may append a number to a new buffer's name, so each is found as the new driver.
        set new_cells {}
        set moved_nets {}
        set stuck_line_lead 0
        foreach entry [macro_clock_pins] {
            lassign $entry iterm port
            set pin "[[$iterm getInst] getName]/${port}_CLK"
            set index [lsearch -exact -index 0 $low $pin]
            if {$index < 0} continue
            set lead [lindex $low $index 1]
            set leaf [$iterm getNet]
            set driver [clock_driver_cell $leaf]
            set parent [expr {[regexp {_buf_} [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
            if {$parent eq "NULL" || [llength [$parent getITerms]] > 8} {
                puts [format "macro lead on routes: %s %.3f ns, no room above its leaf" $pin $lead]
                if {[string match *u_line_buffer* $pin] && $lead < 0.05} {
                    set stuck_line_lead 1
                }
                continue
            }
            $iterm disconnect
            $iterm connect $parent
            lappend moved_nets [$parent getName] [$leaf getName]
            if {[llength [$leaf getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $leaf
            }
            puts [format "macro lead on routes: %s %.3f ns, moved up to %s" $pin $lead [$parent getName]]
        }
        # Two pins of one leaf can both move, and the second takes the leaf away, so the nets are
        # found again by name.
        foreach name [lsort -unique $moved_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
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
        if {$stuck_line_lead} {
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
        route_in_detail
        repair_routed
    }
    return $changed
}
# GATED BRANCHES ON ROUTES
# The tree builder balances the clock gates' trees against the free branches on placement
# estimates, and the global routes read the deep line-buffer gate trees about 0.25 ns early. At
# seeds 1 and 3 their registers were the latest, 0.52 ns after the earliest. While the skew over
# the registers is over 0.42 ns and the latest 20 registers all hang below one clock gate, that
# gate moves up to the net above its driver, one level a round and at most three rounds. The leads
# are set after it.
proc trim_gated_branches {} {
    global block route_drc
    set changed 0
    for {set round 0} {$round < 3} {incr round} {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
        set timed {}
        foreach pin [all_registers -clock clk -clock_pins] {
            if {[get_property $pin lib_pin_name] ne "CLK"} continue
            set time [clock_arrival [get_full_name $pin] slow clk]
            if {$time ne ""} {
                lappend timed [list $time [get_full_name [get_cells -of_objects $pin]]]
            }
        }
        set timed [lsort -real -index 0 $timed]
        set skew [expr {[lindex $timed end 0] - [lindex $timed 0 0]}]
        set gates {}
        foreach entry [lrange $timed end-19 end] {
            set register [$block findInst [lindex $entry 1]]
            set gate [clock_driver [[$register findITerm CLK] getNet]]
            dict set gates [expr {$gate eq "" ? "" : [$gate getName]}] $gate
        }
        puts [format "gated branches on routes, round %d: skew %.3f ns, latest registers below %s" $round $skew [dict keys $gates]]
        if {$skew <= 0.42 || [dict size $gates] != 1} {
            return $changed
        }
        set gate [lindex [dict values $gates] 0]
        if {$gate eq "" || [$gate findITerm GCLK] eq "NULL"} {
            return $changed
        }
        set input [$gate findITerm CLK]
        set leaf [$input getNet]
        set driver [clock_driver_cell $leaf]
        if {![regexp {_buf_} [[$driver getMaster] getName]]} {
            return $changed
        }
        set parent [[$driver findITerm A] getNet]
        if {[llength [$parent getITerms]] > 8} {
            puts "gated branches on routes: [$gate getName] has no room above its leaf"
            return $changed
        }
        remove_fillers
        global_route -start_incremental
        $input disconnect
        $input connect $parent
        set nets [list $parent]
        if {[llength [$leaf getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
        } else {
            lappend nets $leaf
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "gated branches on routes: [$gate getName] moved up to [$parent getName]"
        global_route -end_incremental
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        route_in_detail
        repair_routed
        set changed 1
    }
    return $changed
}
trim_gated_branches
trim_macro_leads 0

# EDGES ON SIGN-OFF'S CAPACITANCE
# The repairs keep 12% of each edge limit in hand on this extraction, yet in a trial two long nets
# that ran round the line-buffer macros reached 1.06 and 1.09 ns at sign-off's slow corner. In
# release 1.2 the routed repair's first round left two pins at or over its limit less the margin
# and its later rounds were undone by the repair's own rule, and this check, sizing up drivers of
# pins over the limit, left 0.992 ns at sign-off. The repair and this tool's timer read some edges
# far lower than sign-off: at rebuffer1141/A of a release 1.3 trial this timer read 0.58 ns where
# sign-off read 0.9855 ns, and OpenROAD's timer, on this stage's own parasitics, 0.9853 ns. The
# edges are therefore read by OpenROAD (flow/edge_check.tcl) on an exact extraction (hook
# extract_exactly) with the capacitance raised as sign-off raises it, data edges against 93% of
# their limit (0.93 ns), so that sign-off finds none over 0.95 ns, and clock edges against their
# limit. OpenROAD's timer applies the constraints' clock limit to no pin of a propagated clock, so
# the check judges the clock pins itself.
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
    extract_exactly $rules
    write_spef $build/7_route_check.spef
    scale_spef $build/7_route_check.spef $build/7_route_check_slow.spef 1.12
    write_def $build/7_route_check.def
    file delete $build/7_route_edges.rpt
    set ::env(EDGE_DEF) $build/7_route_check.def
    set ::env(EDGE_SPEF) $build/7_route_check_slow.spef
    set ::env(EDGE_SDC) $::env(FLOW_SDC)
    set ::env(EDGE_DATA_LIMIT) $data_limit
    set ::env(EDGE_CLOCK_LIMIT) $clock_limit
    set ::env(EDGE_OUT) $build/7_route_edges.rpt
    exec openroad -exit -no_splash -no_init -threads $::env(FLOW_THREADS) \
        [file join $::flow_dir edge_check.tcl] > $build/7_route_edges.log 2>@1
    set channel [open $build/7_route_edges.rpt]
    set text [read $channel]
    close $channel
    if {![regexp -line {^pins over: ([0-9]+)$} $text -> count]} {
        error "edges: no count in $build/7_route_edges.rpt"
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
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

set repeater_index 0
# Sizes and repeats until no edge is over; returns the number of rounds that changed the layout.
proc fix_edges {} {
    global build block route_drc data_limit clock_limit repeater_index
    set edge_round 0
    while {1} {
        set edge_pins [slow_edge_violations $build $::env(RCX_RULES) $data_limit $clock_limit]
        puts "edges on sign-off's capacitance, round $edge_round: [llength $edge_pins] pins over $data_limit ns (data) or $clock_limit ns (clock)"
        if {![llength $edge_pins]} {
            return $edge_round
        }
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
                if {![llength [$net getBTerms]]} {
                    error "edges: $pin has no driver"
                }
                # A port drives the net, so a repeater takes the pins.
                dict lappend repeated [$net getName] $pin
                continue
            }
            set master [next_drive [[$driver getMaster] getName]]
            if {[$net getSigType] eq "CLOCK" || $master eq ""} {
                # A driver's own pin over the limit carries the whole net, so every load goes
                # behind the repeater.
                if {[get_property [get_pins $pin] direction] eq "output"} {
                    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
                        if {[get_property $load direction] eq "input"} {
                            dict lappend repeated [$net getName] [get_full_name $load]
                        }
                    }
                } else {
                    dict lappend repeated [$net getName] $pin
                }
            } elseif {![dict exists $resized [$driver getName]]} {
                dict set resized [$driver getName] [list $driver $master $pin]
            }
        }
        dict for {net_name pins} $repeated {
            dict set repeated $net_name [lsort -unique $pins]
        }
        remove_fillers
        global_route -start_incremental
        set places {}
        foreach inst [$block getInsts] {
            dict set places [$inst getName] [$inst getLocation]
        }
        set changed {}
        # The reset trees are under dont_touch, which is lifted for the size and the repeater
        # alone and then set again, on the repeater and its net too.
        dict for {name entry} $resized {
            lassign $entry driver master pin
            puts "edges: $name [[$driver getMaster] getName] to $master for $pin"
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster [[ord::get_db] findMaster $master]
            $driver setDoNotTouch $held
            lappend changed $driver
        }
        dict for {net_name pins} $repeated {
            set pins [lsort -unique $pins]
            set net [$block findNet $net_name]
            set dbu [$block getDbUnitsPerMicron]
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set dx [$box xCenter]
                set dy [$box yCenter]
            }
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
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            # The loads may be held buffers of a reset tree too.
            set held_loads {}
            foreach pin $pins {
                set load [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
                if {[$load isDoNotTouch]} {
                    $load setDoNotTouch 0
                    lappend held_loads $load
                }
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
                -location [list $x $y] -buffer_name ${kind}_edge_$repeater_index -net_name ${kind}net_edge_$repeater_index
            $net setDoNotTouch $held
            foreach load $held_loads {
                $load setDoNotTouch 1
            }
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
            $repeater setDoNotTouch $held
            [$load_iterm getNet] setDoNotTouch $held
            puts "edges: [$repeater getName] halfway along $net_name for [join $pins {, }]"
            lappend changed $repeater
            incr repeater_index
        }
        # Only the sized cells and the repeaters may move, so that no clock wire of a neighbour is
        # routed anew.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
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
        route_in_detail
    }
}

# Each detailed route moves clock wires too, which shifted the line-buffer leads by up to 0.2 ns
# between the lead check and the final stage in trials, so the leads are read again after the
# edges, and the edges after any change of the leads, up to three times.
# An edge fix sizes drivers up, which can take hold from a path after the last repair: at seed 1
# it left 0.04 ns at a line-buffer macro's address input. So a pass whose edge fixes changed the
# layout ends with the routed repair, and the next pass reads the edges again.
for {set pass 0} {1} {incr pass} {
    set edge_rounds [fix_edges]
    set changed [trim_macro_leads [expr {3 * ($pass + 1)}]]
    if {!$changed && $edge_rounds > 0} {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
        repair_routed
        set changed 1
    }
    if {!$changed} break
    if {$pass == 2} {
        error "edges and leads: still changing after three passes"
    }
}
file delete $build/7_route_check.spef $build/7_route_check_slow.spef $build/7_route_check.def

set violations [route_markers]
if {$violations > 0} {
    error "detailed route: $violations violations left, see $route_drc"
}
check_antennas -report_file $build/7_route_antennas.rpt

save_stage 7_route
