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
# A macro must be clocked 0 to 0.3 ns ahead of its chain registers at the slow corner, which
# covers part of the hold time of its data inputs. Where those registers sit behind a clock gate,
# the macro stays on the tree and the gated branch is delayed after the gate. Elsewhere the macro leaves the tree while it is built and
# joins it afterwards on an earlier net.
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

# CLOCK TREES
# The kit's fanout limit of 8 binds clock nets too. The link clock is built again with six sinks a
# leaf, so that two more flops can join any leaf near the link reader.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -buf_list $tree_cells -root_buf sg13g2_buf_16
clock_tree_synthesis -clk_nets link_clk -sink_clustering_size 6 -max_skew 0.15 -buf_list $tree_cells \
    -root_buf sg13g2_buf_16

# CHAIN DELAY
# A buffer after each such gate puts its registers later than the macros beside them. Routing
# adds 0.03 to 0.17 ns more to these gated branches than the estimate shows, so a macro that
# already leads by over 0.14 ns gets a buffer of its own at its clock pin, which takes about
# 0.1 ns back.
set delay_cell sg13g2_buf_8
set delay_index 0
dict for {name gate} $delayed_gates {
    insert_buffer -buffer_cell $delay_cell -net [[[$gate findITerm GCLK] getNet] getName] \
        -buffer_name clkbuf_chain_$delay_index -net_name clknet_chain_$delay_index
    puts "chain delay: buffer after $name"
    incr delay_index
}
set trim_above 0.14
set trim_index 0
estimate_parasitics -placement
foreach entry $gated_macros {
    lassign $entry iterm port
    set pin "[[$iterm getInst] getName]/${port}_CLK"
    set chain [chain_clock_pins [$iterm getInst] $port]
    set lead [expr {[mean [lmap other $chain { clock_arrival $other }]] - [clock_arrival $pin]}]
    if {$lead <= $trim_above} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -buffer_name clkbuf_trim_$trim_index \
        -net_name clknet_trim_$trim_index
    puts [format "macro clock: %s led by %.3f ns, buffered at its pin" $pin $lead]
    incr trim_index
}

# MACRO CLOCKS
# Each macro pin that left the tree goes on the ungated tree net, straight or behind a buffer of
# its own beside the macro, whose arrival comes nearest to a target ahead of the mean of its chain
# registers. Only nets with room for one more pin count, and the leaves of the link clock keep
# room for two more.
set macro_lead 0.15
set macro_lead_range {0.06 0.26}
set macro_reach 200.0
set macro_tries 20
set macro_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_delay 0.12
# A buffered pin has a longer wire to the net, which reads up to 0.1 ns later once routed.
set buffered_margin 0.06
set leaf_room [dict create clk 8 link_clk 6]
set tree_nets {}
foreach root {clk link_clk} {
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend tree_nets [list [$output getNet] $output]
            lappend pending [$output getNet]
        }
    }
}

proc place_buffer {name master net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output_net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

estimate_parasitics -placement
set macro_index 0
foreach entry $macro_pins {
    lassign $entry iterm port root
    set macro [$iterm getInst]
    set pin "[$macro getName]/${port}_CLK"
    set chain [chain_clock_pins $macro $port]
    set chain_arrival [mean [lmap other $chain { clock_arrival $other }]]
    set target [expr {$chain_arrival - $macro_lead}]
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    foreach tree_net $tree_nets {
        lassign $tree_net net output
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= [dict get $leaf_room [$root getName]]} continue
        lassign [$output getAvgXY] found output_x output_y
        set distance [expr {hypot($x - $output_x, $y - $output_y) / $dbu}]
        if {$distance > $macro_reach} continue
        set source [clock_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]" slow [$root getName]]
        if {$source eq ""} continue
        lappend candidates [list [expr {abs($target - $source)}] $net 0]
        lappend candidates [list [expr {abs($target - $source - $buffer_delay)}] $net 1]
    }
    set placed 0
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$macro_tries - 1}]] {
        lassign $candidate gap net buffered
        if {$buffered} {
            set buffer [place_buffer clkbuf_macro_$macro_index $macro_buffer $net $x $y]
            $iterm connect [[$buffer findITerm X] getNet]
        } else {
            $iterm connect $net
        }
        estimate_parasitics -placement
        set lead [expr {$chain_arrival - [clock_arrival $pin]}]
        set least [expr {[lindex $macro_lead_range 0] + ($buffered ? $buffered_margin : 0.0)}]
        if {$lead >= $least && $lead <= [lindex $macro_lead_range 1]} {
            puts [format "macro clock: %s on %s%s, %.3f ns ahead of %d chain registers" $pin [$net getName] \
                [expr {$buffered ? " through [$buffer getName]" : ""}] $lead [llength $chain]]
            set placed 1
            break
        }
        $iterm disconnect
        if {$buffered} {
            set output_net [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
        }
    }
    if {!$placed} {
        error "macro clock: no tree net brings $pin [join $macro_lead_range { to }] ns ahead of its chain registers"
    }
    incr macro_index
}
detailed_placement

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
estimate_parasitics -placement
report_clock_skew > $build/6_clock_skew.rpt
report_clock_latency $build/6_clock_latency.rpt
dict for {pin lead} [macro_clock_offsets $build/6_clock_macros.rpt] {
    if {$lead < 0.0 || $lead > 0.3} {
        error "macro clock: $pin is [format %.3f $lead] ns ahead of its chain registers, outside 0 to 0.3 ns"
    }
}
report_checks -path_delay max -group_path_count 5 -corner slow > $build/6_clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build/6_clock_hold.rpt
report_tns
report_wns
report_design_area

save_stage 6_clock
