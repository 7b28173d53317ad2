# STAGE CHECKS
# Each stops the run, so that make fails.

proc read_constraints {} {
    tee -variable messages -quiet [list read_sdc $::env(FLOW_SDC)]
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages found]} {
        error "constraints: $found"
    }
}

proc check_constraints {} {
    global build
    set report $build/$::env(STAGE_NAME)_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "constraints: check_setup found gaps, see $report"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed]} {
            error "macros: $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            error "macros: $name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {![llength $macros]} {
        error "macros: none found"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# The kit's fanout limit holds on every net of the clock trees. The leaves of a clock near the
# instances named by a pattern keep room for more sinks.
proc check_clock_tree {fanout_limit near_clock near_pattern near_reach near_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set near_cells {}
    foreach inst [$block getInsts] {
        if {[string match $near_pattern [$inst getName]]} {
            lappend near_cells [$inst getBBox]
        }
    }
    if {![llength $near_cells]} {
        error "clock tree: no instance matches $near_pattern"
    }
    set near_leaves 0
    foreach clock {clk link_clk} {
        set pending [list [$block findNet $clock]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set loads {}
            set leaf 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                lappend loads $iterm
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* [$master getName]]} {
                    set leaf 1
                    continue
                }
                if {![regexp {_(buf|inv|slgcp|lgcp)_} [$master getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
            if {[llength $loads] > $fanout_limit} {
                error "clock tree: [$net getName] drives [llength $loads] pins, over $fanout_limit"
            }
            if {$clock ne $near_clock || !$leaf || $driver eq ""} continue
            set box [$driver getBBox]
            set near 0
            foreach cell $near_cells {
                set dx [expr {max(0, max([$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax]))}]
                set dy [expr {max(0, max([$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax]))}]
                if {hypot($dx, $dy) <= $near_reach * $dbu} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            incr near_leaves
            if {[llength $loads] > $near_limit} {
                error "clock tree: leaf [$net getName] near $near_pattern drives [llength $loads] pins, over $near_limit"
            }
        }
    }
    puts "clock tree: every net within $fanout_limit pins, $near_leaves $near_clock leaves near $near_pattern within $near_limit"
}
