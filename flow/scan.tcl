# SCAN
# The layout tool has no scan commands, so flops are swapped and stitched in the database.

set scan_flop sg13g2_sdfrbpq_1
set plain_flop sg13g2_dfrbpq_1
set chains_per_clock {clk 7 link_clk 1}

proc scan_enable_net {} {
    set block [ord::get_db_block]
    [$block findBTerm scan_en] getNet
}

# Replaces every plain flop by the scan flop of the same pins, with its scan enable on scan_en.
proc swap_scan_flops {} {
    global scan_flop plain_flop
    set block [ord::get_db_block]
    set db [ord::get_db]
    set new_master [$db findMaster $scan_flop]
    set enable [scan_enable_net]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $plain_flop} continue
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $new_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SCE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr count
    }
    # Until the chains are stitched each flop shifts into itself, so that no scan input floats.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $scan_flop && [[$inst findITerm SCD] getNet] eq "NULL"} {
            [$inst findITerm SCD] connect [output_net $inst]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[string match sg13g2_*df* $name] && $name ne $scan_flop} {
            error "scan: [$inst getName] is a $name and has no scan equivalent in this flow"
        }
    }
    puts "scan: $count flops swapped to $scan_flop"
}

# The clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master_name] || [string match sg13g2_lgcp* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan: no clock port reaches [[$iterm getInst] getName]/CLK"
}

# The clock gate that a pin's clock passes, or "free" for the ungated clock.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master_name] || [string match sg13g2_lgcp* $master_name]} {
            return [$inst getName]
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master_name]} break
        set net [[$inst findITerm A] getNet]
    }
    return free
}

# Orders a strip's flops by clock gate, each gate's flops as a U. In release 1.1, 628 of the 898
# shift paths between flops behind different gates needed hold cells, against 167 of the 7,096
# paths within one gate's flops, since the register clocks spread over 0.27 ns at the fast
# corner, most of it between the gated and free branches of the tree. The groups follow each
# other from south to north by their mean height.
proc order_by_gate {flops} {
    set groups {}
    foreach entry $flops {
        dict lappend groups [lindex $entry 3] $entry
    }
    set keyed {}
    dict for {gate members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / double([llength $members])}]
        lappend keyed [list $mean $members]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $keyed] {
        lappend ordered {*}[order_strip [lindex $group 1]]
    }
    return $ordered
}

# Orders a chain's flops as a U within its strip: up the west half, down the east half, so
# that both ends lie near the south edge where the scan pins are.
proc order_strip {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    concat $west $east
}

# A chain must not end on the first stage of a synchronizer, whose output is not yet settled.
proc is_first_stage {inst} {
    regexp {(^|\.)stage1(\[|\$|$)} [$inst getName]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Stitches chains by location after global placement: chains split each clock's flops into
# strips of equal count from west to east, and order each strip by clock gate. Writes the chains
# to scan_chains.txt.
proc stitch_scan_chains {report} {
    global scan_flop chains_per_clock
    set block [ord::get_db_block]
    set flops {}
    # Placement may have sized some flops up, so every scan flop kind counts.
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set clock [clock_root [$inst findITerm CLK]]
        dict lappend flops $clock [list $inst $x $y [clock_gate_of [$inst findITerm CLK]]]
    }

    set clocks [dict keys $flops]
    foreach clock $clocks {
        if {![dict exists $chains_per_clock $clock]} {
            error "scan: flops on $clock, which has no chains"
        }
    }

    set channel [open $report w]
    set chain 0
    dict for {clock count} $chains_per_clock {
        if {![dict exists $flops $clock]} {
            error "scan: no flops on $clock"
        }
        set members [lsort -real -index 1 [dict get $flops $clock]]
        set size [expr {int(ceil(double([llength $members]) / $count))}]
        for {set strip 0} {$strip < $count} {incr strip} {
            set ordered [order_by_gate [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]]
            set insts [lmap entry $ordered { lindex $entry 0 }]
            # The chain ends on its flop nearest the scan output pin. The functional mode times
            # that flop's output to the pin against the port's output delay, and a last flop
            # 1 mm away cost 0.3 ns on global routes at two placement seeds.
            set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
            set nearest ""
            foreach inst $insts {
                if {[is_first_stage $inst]} continue
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $inst
                    set nearest_distance $distance
                }
            }
            if {$nearest eq ""} {
                error "scan: chain $chain has only synchronizer first stages"
            }
            set insts [concat [lsearch -all -inline -exact -not $insts $nearest] [list $nearest]]

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                [$block findBTerm "scan_in\[$chain\]"] connect $previous
            }
            foreach inst $insts {
                connect_pin $inst SCD $previous
                set previous [output_net $inst]
            }

            # The scan output keeps the buffer that synthesis gave it.
            set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
            set driver ""
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                error "scan: scan_out\[$chain\] has no output buffer"
            }
            set old_input [[$driver findITerm A] getNet]
            connect_pin $driver A $previous
            if {[llength [$old_input getITerms]] == 1} {
                set tie [[lindex [$old_input getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_input
            }

            puts $channel "chain $chain clock $clock length [llength $insts]"
            foreach inst $insts {
                puts $channel "  [$inst getName]"
            }
            puts "scan: chain $chain on $clock, [llength $insts] flops"
            incr chain
        }
    }
    close $channel
}

if {[info exists ::env(STAGE_NAME)] && $::env(STAGE_NAME) eq "3_scan"} {
    source [file join [file dirname [info script]] setup.tcl]
    load_stage 2_floorplan
    swap_scan_flops
    check_constraints
    save_stage 3_scan
}
