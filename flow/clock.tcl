source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]
load_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO EDGE ROWS
# On this outline the last row under the north line-buffer macros ends 2.18 um below them, with
# its n-well at the top, which comes within 1.8 um of the macros' own n-well (rule NW.b1). Rows
# within 2.6 um of a macro are cut, and their cells move off at the next legalization.
cut_rows -halo_width_x 2.0 -halo_width_y 2.6

# PORT BUFFERS
# Every port that switches meets a buffer first, so that its own load and slew stay apart from the
# logic behind it. The clock and constant ports are left out.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
detailed_placement

# MACRO CLOCK PINS
# A macro must be clocked 0 to 0.5 ns ahead of its chain registers at the slow corner, which
# covers part of the hold time of its data inputs. Where those registers sit behind a clock gate,
# the macro stays on the tree and the gated branch is delayed after the gate. Elsewhere the macro
# port and its chain registers get a branch of their own, described below.
set gate_pattern {_(slgcp|lgcp)_}
set delayed_gates {}
set gated_macros {}
set macro_pins {}
foreach entry [macro_clock_pins] {
    lassign $entry iterm port
    set gates {}
    foreach pin [chain_clock_pins [$iterm getInst] $port] {
        set inst [$block findInst [lindex [split $pin /] 0]]
        set driver [clock_driver [[$inst findITerm CLK] getNet]]
        if {$driver ne "" && [regexp $gate_pattern [[$driver getMaster] getName]]} {
            dict set gates [$driver getName] $driver
        }
    }
    if {[dict size $gates]} {
        set delayed_gates [dict merge $delayed_gates $gates]
        lappend gated_macros [list $iterm $port]
        continue
    }
    lappend macro_pins [list $iterm $port [$iterm getNet]]
    $iterm disconnect
}

# MACRO BRANCHES
# A buffer just off the macro's clock pin drives the pin and the chain registers of that port. The
# tree builder adds the leaves below it while the pin is off the net, so the macro leads its
# registers by one leaf stage and its wires. Both ends of that difference lie within the pin face,
# which keeps the lead close to its estimate once routed.
# Registers that several macro ports share, such as the read data behind the bank multiplexer,
# stay on the main tree.
set claims {}
foreach entry $macro_pins {
    lassign $entry iterm port
    foreach pin [chain_clock_pins [$iterm getInst] $port] {
        dict lappend claims $pin $iterm
    }
}
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set branch_offset 6.0
set branches {}
set branch_index 0
foreach entry $macro_pins {
    lassign $entry iterm port root
    set macro [$iterm getInst]
    set chain [lmap pin [chain_clock_pins $macro $port] {
        expr {[llength [dict get $claims $pin]] == 1 ? $pin : [continue]}
    }]
    lassign [$iterm getAvgXY] found x y
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + round($branch_offset * $dbu)}]
    } else {
        set y [expr {[$box yMin] - round($branch_offset * $dbu)}]
    }
    set name clkbuf_branch_$branch_index
    set buffer [odb::dbInst_create $block $branch_master $name]
    set net [odb::dbNet_create $block clknet_branch_$branch_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    foreach pin $chain {
        set register [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    lappend branches [list $iterm $net $root]
    puts "macro branch: $name for [$macro getName]/${port}_CLK and [llength $chain] chain registers"
    incr branch_index
}
detailed_placement

# CLOCK TREES
# The kit's fanout limit of 8 binds clock nets too. The link clock is built again with six sinks a
# leaf, so that two more flops can join any leaf near the link reader.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# The leaves aim at 140 ps at the registers. At the 84 ps of release 1.1 nearly every leaf took
# an sg13g2_buf_4, and the 1,086 leaf buffers drew 7.2 mW of the tree's 12.7 mW on the workload.
# An sg13g2_buf_2 drives the eight registers of a leaf in about 130 ps at the slow corner, and
# the registers' clock pin energy in the typical Liberty is the same from 97 to 174 ps. Left to
# itself the tree builder takes its aim from the constraints' clock transition limit, which
# doubled 84 ps to 167 ps and slowed the edges along the trunks to 0.65 ns once routed.
# The tree's upper nets span the die: left to the tree builder, one sg13g2_buf_8 drove 3.3 mm of
# routed wire (2.7 kohm, 412 fF) to seven buffers and gates, and four trunk pins saw 0.55 to
# 0.61 ns edges against the 0.5 ns clock limit. A cell of the tree at least every 600 um keeps
# them under it; 400 and 200 um did too, for 0.6 and 1.8 ns more insertion delay.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew 0.14
set tree_distance 600
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -max_slew $leaf_slew -buf_list $tree_cells \
    -root_buf sg13g2_buf_16 -distance_between_buffers $tree_distance
set link_nets [list link_clk]
foreach branch $branches {
    if {[[lindex $branch 2] getName] eq "link_clk"} {
        lappend link_nets [[lindex $branch 1] getName]
    }
}
clock_tree_synthesis -clk_nets $link_nets -sink_clustering_size 6 -max_skew 0.15 -max_slew $leaf_slew \
    -buf_list $tree_cells -root_buf sg13g2_buf_16 -distance_between_buffers $tree_distance

# CHAIN DELAY
# A buffer after each such gate puts its registers later than the macros beside them.
set delay_cell sg13g2_buf_8
set delay_index 0
dict for {name gate} $delayed_gates {
    insert_buffer -buffer_cell $delay_cell -net [[[$gate findITerm GCLK] getNet] getName] \
        -buffer_name clkbuf_chain_$delay_index -net_name clknet_chain_$delay_index
    puts "chain delay: buffer after $name"
    incr delay_index
}

# MACRO CLOCKS
# Each macro pin joins its branch where the leaves of its chain registers begin. Where the tree
# builder put single buffers above the leaves (a second level, or delay for hold), the pin follows
# them down.
proc leaf_parent {net} {
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![regexp {_buf_} [[[lindex $loads 0] getMaster] getName]]} {
            return $net
        }
        set net [[[lindex $loads 0] findITerm X] getNet]
    }
}

set branches [lmap branch $branches {
    lassign $branch iterm net root
    set net [leaf_parent $net]
    $iterm connect $net
    list $iterm $net $root
}]
estimate_parasitics -placement
foreach branch $branches {
    lassign $branch iterm net
    set macro [$iterm getInst]
    set port [string index [[$iterm getMTerm] getName] 0]
    set pin "[$macro getName]/${port}_CLK"
    set chain [chain_clock_pins $macro $port]
    set lead [expr {[mean [lmap other $chain { clock_arrival $other }]] - [clock_arrival $pin]}]
    puts [format "macro clock: %s on %s with %d loads, %.3f ns ahead of %d chain registers" $pin [$net getName] \
        [expr {[llength [$net getITerms]] - 1}] $lead [llength $chain]]
}
detailed_placement

# MACRO LEADS
# Clock wires into the macro channels run round the macros, which the placement estimate does not
# see, so the leads are judged on global routes. These read a line-buffer macro's lead up to
# 0.15 ns off its routed value either way, and rounds of the same layout move by as much, so a
# line-buffer macro aims at 0.10 to 0.45 ns. A macro branch has its registers beside it and needs
# 0.05 ns. In each round a pin that leads by more than 0.45 ns gets a buffer of its own, and one
# that leads by too little moves up to the net above its leaf; a move that lost lead is taken
# back, and that pin stays. Where no pin could move and a line-buffer macro still leads by too
# little, each gate's chain gets one more delay buffer, which moves all of them. The tree builder
# balances the gated branches against the macros coarsely: the first leads of a layout lay
# anywhere from -0.42 to +0.66 ns.
set lead_high 0.45
set lead_index 0
set lead_pins {}
foreach entry $gated_macros {
    lappend lead_pins [list {*}$entry 0.10]
}
foreach branch $branches {
    set iterm [lindex $branch 0]
    lappend lead_pins [list $iterm [string index [[$iterm getMTerm] getName] 0] 0.05]
}
foreach layer {Metal2 Metal3 Metal4 Metal5} value {0.15 0.15 0.0 0.1} {
    set_global_routing_layer_adjustment $layer $value
}
set moved_from {}
set settled {}
for {set round 0} {$round < 12} {incr round} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set leads {}
    foreach entry $lead_pins {
        lassign $entry iterm port lead_low
        set pin "[[$iterm getInst] getName]/${port}_CLK"
        set chain [chain_clock_pins [$iterm getInst] $port]
        dict set leads $pin [expr {[mean [lmap other $chain { clock_arrival $other }]] - [clock_arrival $pin]}]
    }
    puts "macro leads, round $round: [join [lmap {pin lead} $leads { format %.3f $lead }] { }]"
    set gated_leads [lmap entry $gated_macros {
        dict get $leads "[[[lindex $entry 0] getInst] getName]/[lindex $entry 1]_CLK"
    }]
    set changed 0
    foreach entry $lead_pins {
        lassign $entry iterm port lead_low
        set pin "[[$iterm getInst] getName]/${port}_CLK"
        set lead [dict get $leads $pin]
        if {$pin in $settled} continue
        if {[dict exists $moved_from $pin] && $lead < [lindex [dict get $moved_from $pin] 1]} {
            # The last move up lost lead: the pin goes back to its leaf if that still stands, and
            # stays.
            lassign [dict get $moved_from $pin] leaf_name before
            set net [expr {$leaf_name eq "" ? "NULL" : [$block findNet $leaf_name]}]
            if {$net ne "NULL"} {
                $iterm disconnect
                $iterm connect $net
                puts [format "macro lead: %s %.3f ns on global routes, %.3f ns before its move, moved back" $pin $lead $before]
                set changed 1
            } else {
                puts [format "macro lead: %s %.3f ns on global routes, %.3f ns before its move, stays" $pin $lead $before]
            }
            lappend settled $pin
            continue
        }
        if {$lead > $lead_high} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -buffer_name clkbuf_lead_$lead_index \
                -net_name clknet_lead_$lead_index
            puts [format "macro lead: %s %.3f ns on global routes, buffered at its pin" $pin $lead]
            incr lead_index
            set changed 1
        } elseif {$lead < $lead_low} {
            set driver [clock_driver_cell [$iterm getNet]]
            set parent [[$driver findITerm A] getNet]
            if {[llength [$parent getITerms]] > 8} {
                puts [format "macro lead: %s %.3f ns on global routes, no room above its leaf" $pin $lead]
                continue
            }
            set leaf [$iterm getNet]
            $iterm disconnect
            $iterm connect $parent
            if {[llength [$leaf getITerms]] == 1} {
                # The leaf drove this pin alone, so its buffer goes, and the pin cannot go back.
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $leaf
                set leaf_name ""
            } else {
                set leaf_name [$leaf getName]
            }
            dict set moved_from $pin [list $leaf_name $lead]
            puts [format "macro lead: %s %.3f ns on global routes, moved up to %s" $pin $lead [$parent getName]]
            set changed 1
        }
    }
    # Where no pin could move, the chains of both gates take one more delay buffer.
    if {!$changed && [llength $gated_leads] && [tcl::mathfunc::min {*}$gated_leads] < 0.10} {
        dict for {name gate} $delayed_gates {
            insert_buffer -buffer_cell $delay_cell -net [[[$gate findITerm GCLK] getNet] getName] \
                -buffer_name clkbuf_chain_$delay_index -net_name clknet_chain_$delay_index
            incr delay_index
        }
        puts [format "chain delay: one more buffer after each gate, line-buffer leads %.3f to %.3f ns on global routes" \
            [tcl::mathfunc::min {*}$gated_leads] [tcl::mathfunc::max {*}$gated_leads]]
        set changed 1
    }
    if {!$changed} break
    detailed_placement
}

# Port budgets count from the mean clock arrival, which exists only once the trees do, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
check_constraints

# TIMING REPAIR
# The setup margin covers what sign-off adds to these estimates (12% more wire capacitance at the
# slow corner, and coupling). Hold at the macro inputs is given 0.07 ns more margin by a pin
# uncertainty that only the repair sees, because the macros' hold reads worse at sign-off.
estimate_parasitics -placement
with_scan_free {repair_design -slew_margin 12 -cap_margin 12}
repair_timing -setup -setup_margin 0.5
foreach entry $macro_pins {
    set_clock_uncertainty -hold 0.12 [get_pins "[[[lindex $entry 0] getInst] getName]/[lindex $entry 1]_CLK"]
}
repair_timing -hold -hold_margin 0.03
foreach entry $macro_pins {
    unset_clock_uncertainty -hold [get_pins "[[[lindex $entry 0] getInst] getName]/[lindex $entry 1]_CLK"]
}
detailed_placement
check_placement
check_clock_tree 8 link_clk u_buffer.u_reader.* 50.0 6

# REPORTS
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_skew > $build/6_clock_skew.rpt
report_clock_latency $build/6_clock_latency.rpt
# The routed stage sets the leads again on extracted routes, so this stage stops only on a lead
# that lies more than the global routes' 0.15 ns error outside the window of 0 to 0.5 ns.
dict for {pin lead} [macro_clock_offsets $build/6_clock_macros.rpt] {
    if {$lead < -0.15 || $lead > 0.65} {
        error "macro clock: $pin is [format %.3f $lead] ns ahead of its chain registers on global routes, outside -0.15 to 0.65 ns"
    }
}
report_checks -path_delay max -group_path_count 5 -corner slow > $build/6_clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build/6_clock_hold.rpt
report_tns
report_wns
report_design_area

save_stage 6_clock
