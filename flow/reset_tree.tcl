# RESET TREES
# Each reset pin reaches its synchronizer and the scan-mode multiplexer through a chain of
# repeaters, and the multiplexer drives a tree of buffers to every pin that it resets. The trees
# are built on the global placement and held under dont_touch. Left to the repairs, they were
# rebuffered for the recovery paths of the functional mode, which in release 1.4 strung 15
# buffers between rst_n and its multiplexer and 17 levels behind it.

set reset_fanout 8
set reset_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set mux_cells {sg13g2_mux2_1 sg13g2_mux2_2}
# Edges at the slow corner on placement estimates. Every edge keeps within half the data limit, so
# that the routed tree with sign-off's extra capacitance stays well inside it without the repairs.
# The drivers above the leaves and along the pin's chain aim at sharper edges, since their delays
# add up along the path of the shift mode, and a group whose largest buffer still gives edges over
# part_slew is parted in two. A sharper aim costs area: at 0.2 ns the trees took 500 um2 more
# than at 0.3 ns, which the block's area bar does not leave.
set reset_slew 0.5
set trunk_slew 0.3
set part_slew 0.35
set slew_aims {}
set repeat_distance 600
set macro_halo 6

# Pins past the buffers and inverters of a net, as pairs of pin and inversion. The repeaters met
# are appended to the list named repeaters.
proc reset_loads {net inverted repeaters} {
    upvar 1 $repeaters found
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[reset_loads [$output getNet] [expr {$inverted ^ ($kind eq "inv")}] found]
                }
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

proc remove_repeaters {insts} {
    foreach inst $insts {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# The nearest point to (x, y) in the core and off the macros with their halo.
proc free_location {x y} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    for {set pass 0} {$pass < 4} {incr pass} {
        set x [expr {max([$core xMin], min([$core xMax] - $halo, $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - $halo, $y))}]
        set moved 0
        foreach box [macro_boxes] {
            set x_min [expr {[$box xMin] - $halo}]
            set x_max [expr {[$box xMax] + $halo}]
            set y_min [expr {[$box yMin] - $halo}]
            set y_max [expr {[$box yMax] + $halo}]
            if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
            set choices [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
                [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
            set choices [lmap choice $choices {
                lassign $choice distance new_x new_y
                expr {$new_x < [$core xMin] || $new_x > [$core xMax] || $new_y < [$core yMin] || $new_y > [$core yMax] ? [continue] : $choice}
            }]
            lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
            set moved 1
        }
        if {!$moved} break
    }
    list [expr {round($x)}] [expr {round($y)}]
}

proc place_cell {inst x y} {
    lassign [free_location $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_buffer {name x y} {
    global reset_cells
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_cells 0]] $name]
    place_cell $inst $x $y
    return $inst
}

proc macro_boxes {} {
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    }
    return $::macro_boxes
}

# Groups of points {object x y} of at most size points each, split in turn across the wider side
# of their box so that every group but one is full. With apart set, a group whose box covers part
# of a macro is parted at its widest gap instead, which lies along the macro, because the wires
# of such a group run round the macro and come out several times longer than estimated.
proc reset_groups {points size apart} {
    set count [llength $points]
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    if {$apart} {
        foreach box [macro_boxes] {
            if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
                lassign [part_at_gap $points] first second
                return [concat [reset_groups $first $size $apart] [reset_groups $second $size $apart]]
            }
        }
    }
    if {$count <= $size} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}] $points]
    set first [expr {(($count + $size - 1) / $size / 2) * $size}]
    concat [reset_groups [lrange $sorted 0 $first-1] $size $apart] [reset_groups [lrange $sorted $first end] $size $apart]
}

proc centre {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset tree: [$inst getName] has no output"
}

proc cell_area {insts} {
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# The next size up in a list of cells, or "" at the largest.
proc next_size {name sizes} {
    set index [lsearch -exact $sizes $name]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    lindex $sizes $index+1
}

# Two groups of points, parted at the widest gap between them along either axis. A group that
# spans a macro is parted along its edge.
proc part_at_gap {points} {
    set best_gap -1
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $points]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
            if {$gap > $best_gap} {
                set best_gap $gap
                set parts [list [lrange $sorted 0 $index-1] [lrange $sorted $index end]]
            }
        }
    }
    return $parts
}

# One level of buffers over the points {pin x y}; returns its cells and the points of their
# inputs. A group with edges over part_slew is parted in two, as long as the level keeps fewer
# buffers than points.
proc build_level {points port_name level} {
    global reset_fanout reset_slew trunk_slew part_slew
    set block [ord::get_db_block]
    set pending [reset_groups $points $reset_fanout 1]
    # The upper levels span macros anyway, and are grouped by count alone.
    if {[llength $pending] >= [llength $points] - 1} {
        set pending [reset_groups $points $reset_fanout 0]
    }
    set built {}
    set passed {}
    set index 0
    while {[llength $pending]} {
        set fresh {}
        foreach group $pending {
            # A lone point goes up to the next level as it is.
            if {[llength $group] == 1} {
                lassign [lindex $group 0] iterm x y
                dict set passed $iterm [list $x $y]
                continue
            }
            lassign [centre $group] x y
            set buffer [new_buffer "resetbuf_${port_name}_${level}_$index" $x $y]
            set net [odb::dbNet_create $block "resetnet_${port_name}_${level}_$index"]
            [output_iterm $buffer] connect $net
            foreach point $group {
                [lindex $point 0] connect $net
            }
            dict set ::slew_aims $buffer [expr {$level == 1 ? $reset_slew : $trunk_slew}]
            dict set fresh $buffer [list $group $x $y]
            incr index
        }
        set over [size_drivers [dict keys $fresh]]
        set pending {}
        set groups [expr {[dict size $built] + [dict size $passed] + [dict size $fresh]}]
        dict for {buffer entry} $fresh {
            lassign $entry group x y
            if {[dict exists $over $buffer] && [dict get $over $buffer] > $part_slew &&
                [llength $group] > 1 && $groups + 1 < [llength $points]} {
                incr groups
                set net [[output_iterm $buffer] getNet]
                foreach point $group {
                    [lindex $point 0] disconnect
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                lappend pending {*}[part_at_gap $group]
            } else {
                dict set built $buffer [list $x $y]
            }
        }
        if {[llength $pending]} {
            puts "reset tree $port_name: level $level parts groups with edges over $part_slew ns, [llength $pending] parts"
        }
    }
    set cells [dict keys $built]
    set inputs [lmap buffer $cells { list [$buffer findITerm A] {*}[dict get $built $buffer] }]
    dict for {iterm place} $passed {
        lappend inputs [list $iterm {*}$place]
    }
    list $cells $inputs
}

# Builds the trees of a reset port; returns their cells with the multiplexer.
proc build_reset_tree {port_name} {
    global repeat_distance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "reset tree: no port $port_name"
    }
    set port_net [$port getNet]

    # PIN LOADS
    set old {}
    set mux ""
    set synchronizers {}
    foreach load [reset_loads $port_net 0 old] {
        lassign $load iterm inverted
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$inverted} {
            error "reset tree: $port_name reaches [$inst getName]/$pin inverted"
        } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && $pin eq "A1"} {
            if {$mux ne ""} {
                error "reset tree: $port_name reaches two multiplexers, [$mux getName] and [$inst getName]"
            }
            set mux $inst
        } elseif {$pin eq "RESET_B" && [regexp {(^|\.)stage[12]\$} [$inst getName]]} {
            lappend synchronizers $iterm
        } else {
            error "reset tree: $port_name reaches [$inst getName]/$pin, neither a synchronizer nor the scan multiplexer"
        }
    }
    if {$mux eq "" || ![llength $synchronizers]} {
        error "reset tree: $port_name reaches no scan multiplexer or no synchronizer"
    }

    # MULTIPLEXER LOADS
    set mux_net [[output_iterm $mux] getNet]
    set loads {}
    foreach load [reset_loads $mux_net 0 old] {
        lassign $load iterm inverted
        if {$inverted} {
            error "reset tree: [$mux getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] inverted"
        }
        lappend loads [list $iterm {*}[pin_location $iterm]]
    }
    set old_area [cell_area $old]
    set old_count [llength $old]
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach iterm $synchronizers {
        $iterm disconnect
    }
    [$mux findITerm A1] disconnect
    remove_repeaters $old
    set registers [llength [lsearch -all -regexp [lmap load $loads { [[lindex $load 0] getMTerm] getName }] {^RESET_B$}]]

    # LEVELS
    set points $loads
    set level 1
    set cells {}
    set counts {}
    while {1} {
        lassign [build_level $points $port_name $level] level_cells points
        lappend cells {*}$level_cells
        lappend counts [llength $level_cells]
        if {[llength $points] == 1} break
        incr level
    }
    lassign [lindex $points 0] root x y
    $root connect $mux_net

    # SYNCHRONIZER AND MULTIPLEXER
    # Both stand at the root, so that the functional trunk is a few microns long and the pin's
    # chain carries the distance.
    place_cell $mux $x $y
    foreach iterm $synchronizers {
        place_cell [$iterm getInst] $x $y
    }

    # PIN CHAIN
    set box [$port getBBox]
    set port_x [$box xCenter]
    set port_y [$box yCenter]
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
    set repeaters [expr {max(1, int(ceil($distance / $repeat_distance)))}]
    set driver_net $port_net
    for {set index 0} {$index < $repeaters} {incr index} {
        set share [expr {double($index) / $repeaters}]
        set buffer [new_buffer "resetbuf_${port_name}_pin_$index" \
            [expr {$port_x + $share * ($x - $port_x)}] [expr {$port_y + $share * ($y - $port_y)}]]
        set net [odb::dbNet_create $block "resetnet_${port_name}_pin_$index"]
        [$buffer findITerm A] connect $driver_net
        [output_iterm $buffer] connect $net
        lappend cells $buffer
        set driver_net $net
    }
    [$mux findITerm A1] connect $driver_net
    foreach iterm $synchronizers {
        $iterm connect $driver_net
    }

    puts [format "reset tree %s: %d loads (%d reset pins), %d leaves, %d levels %s, %d buffers, %d to the pin over %.0f um; replaces %d repeaters of %.1f um2" \
        $port_name [llength $loads] $registers [lindex $counts 0] [llength $counts] [join $counts /] \
        [expr {[llength $cells] - $repeaters}] $repeaters $distance $old_count $old_area]
    concat $cells [list $mux]
}

# Sizes drivers up until every edge that each drives is within its aim at the slow corner on
# placement estimates; returns those still over it at their largest size, with their worst edge.
proc size_drivers {cells} {
    global reset_cells mux_cells trunk_slew
    set db [ord::get_db]
    for {set round 0} {$round <= [llength $reset_cells]} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set over {}
        foreach inst $cells {
            set worst 0.0
            set net [get_nets [[[output_iterm $inst] getNet] getName]]
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            set aim [expr {[dict exists $::slew_aims $inst] ? [dict get $::slew_aims $inst] : $trunk_slew}]
            if {$worst <= $aim} continue
            set master [[$inst getMaster] getName]
            set bigger [next_size $master [expr {[string match sg13g2_mux2_* $master] ? $mux_cells : $reset_cells}]]
            if {$bigger eq ""} {
                dict set over $inst $worst
            } else {
                $inst swapMaster [$db findMaster $bigger]
                set changed 1
            }
        }
        if {!$changed} break
    }
    return $over
}

proc build_reset_trees {ports} {
    set cells {}
    foreach port $ports {
        lappend cells {*}[build_reset_tree $port]
    }
    foreach inst $cells {
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $::mux_cells 0]]
        }
    }
    set over [dict filter [size_drivers $cells] value {*}]
    set failed {}
    dict for {inst slew} $over {
        if {$slew > $::reset_slew} {
            lappend failed [format "%s %.3f ns" [$inst getName] $slew]
        }
    }
    if {[llength $failed]} {
        error "reset tree: edges over $::reset_slew ns at the largest size: [join $failed {, }]"
    }
    puts "reset trees: [dict size $over] drivers miss the aim of $::trunk_slew ns at their largest size"
    set sizes {}
    foreach inst $cells {
        dict incr sizes [[$inst getMaster] getName]
    }
    puts [format "reset trees: %s, %.1f um2" $sizes [cell_area $cells]]
}

# The buffers and nets below a net, and the most buffers on a way down from it.
proc tree_parts {net} {
    set buffers {}
    set nets [list $net]
    set depth 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
        lassign [tree_parts [[output_iterm $inst] getNet]] below_buffers below_nets below_depth
        lappend buffers $inst {*}$below_buffers
        lappend nets {*}$below_nets
        set depth [expr {max($depth, $below_depth + 1)}]
    }
    list $buffers $nets $depth
}

# Every net and buffer of the trees goes under dont_touch, so that later repairs neither buffer
# nor resize them.
proc hold_reset_trees {ports} {
    set block [ord::get_db_block]
    foreach port $ports {
        lassign [tree_parts [[$block findBTerm $port] getNet]] pin_buffers pin_nets pin_depth
        set mux ""
        foreach net $pin_nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
                    set mux [$iterm getInst]
                }
            }
        }
        if {$mux eq ""} {
            error "reset tree: $port reaches no scan multiplexer"
        }
        lassign [tree_parts [[output_iterm $mux] getNet]] buffers nets depth
        foreach object [concat $pin_buffers $pin_nets $buffers $nets] {
            $object setDoNotTouch 1
        }
        puts [format "reset tree %s held: %d buffers in %d levels to %s, %d buffers in %d levels behind it, %.1f um2 with it" \
            $port [llength $pin_buffers] $pin_depth [$mux getName] [llength $buffers] $depth \
            [cell_area [concat $pin_buffers $buffers [list $mux]]]]
    }
}
