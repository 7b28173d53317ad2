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
