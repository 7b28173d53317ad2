# CLOCK TREE MEASURES

# Latency of a rising edge at a pin, midway between early and late, at one corner.
proc clock_arrival {pin {corner slow} {clock {\S+}}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the registers that drive a macro port's data inputs through buffers alone, or take
# its data outputs through at most a few gates. Hold buffers do not change the first set.
proc chain_clock_pins {macro port} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match ${port}_DIN* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} break
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend found "[$driver getName]/CLK"
                break
            }
            if {![regexp {_(buf|dly)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    set outputs [get_pins -quiet "[$macro getName]/${port}_DOUT*"]
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only -levels 6] {
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {[llength [get_pins -quiet "$inst/CLK"]]} {
                lappend found "$inst/CLK"
            }
        }
    }
    lsort -unique $found
}

# Clock pins of the macros, as {iterm port}.
proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^([AB])_CLK$} [[$iterm getMTerm] getName] -> port]} {
                lappend found [list $iterm $port]
            }
        }
    }
    return $found
}

# How far each macro's clock runs ahead of its chain registers, at both corners. Writes a table and
# returns the offsets at the slow corner.
proc macro_clock_offsets {report} {
    set channel [open $report w]
    puts $channel [format "%-48s %-5s %9s %9s %9s %9s %5s" macro pin macro_ns chain_ns slow_ns fast_ns flops]
    set offsets {}
    foreach entry [macro_clock_pins] {
        lassign $entry iterm port
        set macro [$iterm getInst]
        set pin "[$macro getName]/${port}_CLK"
        set chain [chain_clock_pins $macro $port]
        if {![llength $chain]} continue
        set row {}
        foreach corner {slow fast} {
            set own [clock_arrival $pin $corner]
            set others [mean [lmap other $chain { clock_arrival $other $corner }]]
            lappend row $own $others [expr {$others - $own}]
        }
        lassign $row slow_macro slow_chain slow_offset fast_macro fast_chain fast_offset
        puts $channel [format "%-48s %-5s %9.3f %9.3f %9.3f %9.3f %5d" [$macro getName] ${port}_CLK \
            $slow_macro $slow_chain $slow_offset $fast_offset [llength $chain]]
        dict set offsets $pin $slow_offset
    }
    close $channel
    return $offsets
}

# Insertion delay and skew of each clock at each corner, over the registers' clock pins.
proc report_clock_latency {report} {
    set channel [open $report w]
    foreach clock {clk link_clk} {
        set pins [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
        foreach corner {slow fast} {
            set times {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            puts $channel [format "%-9s %-5s registers %5d  insertion %6.3f to %6.3f ns  mean %6.3f ns  skew %6.3f ns" \
                $clock $corner [llength $times] $least $most [mean $times] [expr {$most - $least}]]
        }
    }
    close $channel
}

# The cell that drives a clock net, through any buffers and inverters above it; empty at a port.
proc clock_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The cell that drives a net directly.
proc clock_driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock: net [$net getName] has no driver"
}
