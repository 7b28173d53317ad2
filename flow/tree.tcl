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

# Insertion delay and skew of each clock at each corner, over the registers' clock pins. The
# macros' clock pins are left out, since each leads its chain registers on purpose.
proc report_clock_latency {report} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [string map {\\ {}} [$inst getName]] 1
        }
    }
    set channel [open $report w]
    foreach clock {clk link_clk} {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![dict exists $macros [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
                lappend pins [get_full_name $pin]
            }
        }
        foreach corner {slow fast} {
            set timed {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner $clock]
                if {$time ne ""} {
                    lappend timed [list $time $pin]
                }
            }
            set timed [lsort -real -index 0 $timed]
            set times [lmap entry $timed { lindex $entry 0 }]
            lassign [lindex $timed 0] least first_pin
            lassign [lindex $timed end] most last_pin
            puts $channel [format "%-9s %-5s registers %5d  insertion %6.3f to %6.3f ns  mean %6.3f ns  skew %6.3f ns  earliest %s  latest %s" \
                $clock $corner [llength $times] $least $most [mean $times] [expr {$most - $least}] $first_pin $last_pin]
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

# Some routed clock nets of release 1.0 ran up to eight times their span round the macro groups,
# and their edges went past the clock transition limit. Each clock net may be at most twice its
# span plus 100 um long, which the router takes first. Returns the count of bounded nets.
proc bound_clock_wires {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} continue
        set box [$net getTermBBox]
        set span [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
        limit_wire_length [get_nets -quiet [$net getName]] [format %.0f [expr {2.0 * $span + 100.0}]]
        incr count
    }
    return $count
}

# Channels between facing rows of macros, as {x_min y_min x_max y_max entries} in database
# units. An entry is {x y outside capacity}: a point inside the channel at an open end, or at a
# gap between two columns or between a column and the die edge that runs out to the open core,
# with a point beyond the gap's far end. On global routes a gap of 2.4 um took one clock net.
proc macro_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set spans {}
    foreach lower $macros {
        foreach upper $macros {
            set low [$lower getBBox]
            set high [$upper getBBox]
            set height [expr {[$high yMin] - [$low yMax]}]
            if {$height < 20 * $dbu || $height > 300 * $dbu} continue
            if {[$high xMin] >= [$low xMax] || [$low xMin] >= [$high xMax]} continue
            set between 0
            foreach other $macros {
                set box [$other getBBox]
                if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$high yMin] &&
                    [$box xMin] < [$low xMax] && [$box xMax] > [$low xMin]} {
                    set between 1
                }
            }
            if {$between} continue
            set key "[$low yMax] [$high yMin]"
            set x_min [expr {min([$low xMin], [$high xMin])}]
            set x_max [expr {max([$low xMax], [$high xMax])}]
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] old_min old_max
                set x_min [expr {min($x_min, $old_min)}]
                set x_max [expr {max($x_max, $old_max)}]
            }
            dict set spans $key [list $x_min $x_max]
        }
    }
    set channels {}
    dict for {key span} $spans {
        lassign $key y_min y_max
        lassign $span x_min x_max
        set middle [expr {($y_min + $y_max) / 2}]
        set entries {}
        # Open ends
        if {$x_min - [$core xMin] > 20 * $dbu} {
            lappend entries [list [expr {$x_min + 10 * $dbu}] $middle {} 1000]
        }
        if {[$core xMax] - $x_max > 20 * $dbu} {
            lappend entries [list [expr {$x_max - 10 * $dbu}] $middle {} 1000]
        }
        # Gaps
        set die [$block getDieArea]
        foreach side {below above} {
            set edge [expr {$side eq "below" ? $y_min : $y_max}]
            set row [lmap inst $macros {
                set box [$inst getBBox]
                expr {($side eq "below" ? [$box yMax] == $edge : [$box yMin] == $edge) ? $box : [continue]}
            }]
            set corridors {}
            foreach left $row {
                foreach right $row {
                    set gap [expr {[$right xMin] - [$left xMax]}]
                    if {$gap > 0 && $gap <= 30 * $dbu} {
                        lappend corridors [list [$left xMax] [$right xMin] [expr {([$left xMax] + [$right xMin]) / 2}]]
                    }
                }
                if {[$left xMin] - [$die xMin] >= 2 * $dbu && [$left xMin] - [$core xMin] < $dbu} {
                    lappend corridors [list [$die xMin] [$left xMin] [expr {[$left xMin] + 5 * $dbu}]]
                }
                if {[$die xMax] - [$left xMax] >= 2 * $dbu && [$core xMax] - [$left xMax] < $dbu} {
                    lappend corridors [list [$left xMax] [$die xMax] [expr {[$left xMax] - 5 * $dbu}]]
                }
            }
            foreach corridor $corridors {
                lassign $corridor west east x
                set middle_x [expr {($west + $east) / 2}]
                # Follow the corridor through the stack to its far end.
                set far $edge
                set open 1
                while {1} {
                    set next ""
                    foreach inst $macros {
                        set box [$inst getBBox]
                        set touches [expr {$side eq "below" ? abs([$box yMax] - $far) < 5 * $dbu : abs([$box yMin] - $far) < 5 * $dbu}]
                        if {!$touches} continue
                        if {[$box xMin] < $middle_x && [$box xMax] > $middle_x} {
                            set open 0
                        }
                        if {abs([$box xMax] - $west) < $dbu || abs([$box xMin] - $east) < $dbu} {
                            set next $box
                        }
                    }
                    if {!$open || $next eq ""} break
                    set far [expr {$side eq "below" ? [$next yMin] : [$next yMax]}]
                }
                if {!$open || $far <= [$core yMin] + 20 * $dbu || $far >= [$core yMax] - 20 * $dbu} continue
                set inside [expr {$side eq "below" ? $edge + 5 * $dbu : $edge - 5 * $dbu}]
                set outside [expr {$side eq "below" ? $far - 10 * $dbu : $far + 10 * $dbu}]
                set capacity [expr {max(1, int(($east - $west) / (2.4 * $dbu)))}]
                lappend entries [list $x $inside [list $x $outside] $capacity]
            }
        }
        lappend channels [list $x_min $y_min $x_max $y_max $entries]
    }
    return $channels
}

proc inside_channel {channel x y {margin 0}} {
    lassign $channel x_min y_min x_max y_max
    expr {$x >= $x_min - $margin && $x <= $x_max + $margin && $y >= $y_min - $margin && $y <= $y_max + $margin}
}

proc place_clock_buffer {name net_name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

