source [file join [file dirname [info script]] setup.tcl]
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
read_db $::env(ECO_START)/final.odb
read_constraints
source $::env(RC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESERVED ROOM
# The floorplan kept one hard blockage of 30 x 40 um west of the link reader for this change.
set room {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {[$box xMax] - [$box xMin] == 30 * $dbu && [$box yMax] - [$box yMin] == 40 * $dbu} {
        lappend room $blockage
    }
}
if {[llength $room] != 1} {
    error "eco: [llength $room] blockages of 30 x 40 um, expected the one reserved for the change"
}
set box [[lindex $room 0] getBBox]
set room_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts "eco: blockage at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) um removed"
odb::dbBlockage_destroy [lindex $room 0]

# START STATE
# Timing of the start layout on its own extraction, against which the change is judged.
read_spef $::env(ECO_START)/8_final.spef
proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
set start_limits [limit_violations]
puts "eco: start worst setup [format %.3f $start_setup] ns, hold [format %.3f $start_hold] ns, $start_limits limit violations"

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

# NETLIST
# Incremental global routing is open from here, so that it follows every edit up to the route.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental

set counts [take_netlist $::env(ECO_TARGET)]
dict for {key value} $counts {
    puts "eco: $key $value"
}
foreach key {registers_added registers_removed registers_changed_kind registers_renamed registers_inverted
             ports_added ports_removed nets_unproved} {
    if {[dict get $counts $key] != 0} {
        error "eco: the netlist update gives $key [dict get $counts $key], expected 0"
    }
}

set new_cells {}
set changed_kind {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend new_cells $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
        lappend changed_kind $name
    }
}
if {[llength $changed_kind]} {
    error "eco: [llength $changed_kind] cells changed kind, such as [lindex $changed_kind 0]"
}
set removed_cells [expr {[dict size $start_cells] + [llength $new_cells] - [llength [$block getInsts]]}]

set touched_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched_nets $net
    }
}
puts "eco: [llength $new_cells] cells added, $removed_cells removed, [llength $touched_nets] nets with other pins"
save_stage 11_eco_netlist

# PLACEMENT
# New cells take legal sites near where the update put them. Every other cell is locked for the
# detailed placer and released after it, so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
        lappend moved_cells $inst
    }
}
if {[llength $moved_cells]} {
    error "eco: [llength $moved_cells] cells of the start layout moved, such as [[lindex $moved_cells 0] getName]"
}
puts "eco: [llength $new_cells] new cells placed"
save_stage 12_eco_place

# GLOBAL ROUTE
# Nets whose pins changed lose what is left of their wires, and are routed anew.
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_wns
report_tns

# FILL
# Plain fill cells only, in the gaps that the change left.
filler_placement -prefix ECO_FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies

# DETAILED ROUTE
set route_drc $build/13_eco_route_drc.rpt
detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 1

# ROUTED TIMING
# The start layout keeps the base route's margins (0.5 ns setup, 0.08 ns hold) on every path, so
# a path below them, or a new load violation, is one that the change broke.
via_resistance
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
set routed_limits [limit_violations]
puts "eco: routed worst setup [format %.3f $routed_setup] ns, hold [format %.3f $routed_hold] ns, $routed_limits limit violations"

# REPAIR
# Only the gates on paths below the margins, and their nets, may be sized or buffered. Every
# other cell and net is held by dont_touch, and every other cell is locked in place, since the
# repair otherwise resizes, buffers and legalizes across the whole block (the clock leaves of the
# reader moved and hold buffers went into the line buffer in first runs).
set setup_margin 0.5
set hold_margin 0.08
proc path_gates {delay margin} {
    set gates {}
    set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 10000 -endpoint_path_count 10]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} continue
            dict set gates [$inst getName] $inst
        }
    }
    list [llength $paths] $gates
}

if {$routed_setup < min($setup_margin, $start_setup) || $routed_hold < min($hold_margin, $start_hold) ||
    $routed_limits > $start_limits} {
    lassign [path_gates max $setup_margin] setup_paths setup_gates
    lassign [path_gates min $hold_margin] hold_paths hold_gates
    set repairable [dict merge $setup_gates $hold_gates]
    puts "eco: $setup_paths setup and $hold_paths hold paths below the margins, through [dict size $repairable] gates"

    set held {}
    set locked {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master_name] || [dict exists $repairable [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set free_nets {}
    dict for {name inst} $repairable {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set free_nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }

    repair_on_routes $::env(RCX_RULES) 0.12 $setup_margin $hold_margin $route_drc
    foreach object $held {
        $object setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set violations [route_markers]
if {$violations > 0} {
    error "detailed route: $violations violations left, see $route_drc"
}
check_antennas -report_file $build/13_eco_route_antennas.rpt

# MACROS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange [dict get $start_cells [$inst getName]] 1 2]} {
        error "eco: macro [$inst getName] moved"
    }
}
check_macros

# CHANGE COUNTS
# Cells and nets of the routed ECO against the start layout, fill aside.
proc inside {box room} {
    lassign $room x1 y1 x2 y2
    expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}
}
set final_counts {cells_added 0 cells_in_room 0 cells_resized 0 cells_moved 0 cells_removed 0 nets_rewired 0}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master_name]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        dict incr final_counts cells_added
        if {[inside [$inst getBBox] $room_box]} {
            dict incr final_counts cells_in_room
        }
        continue
    }
    dict set kept $name 1
    lassign [dict get $start_cells $name] start_master start_location
    if {$master_name ne $start_master} {
        dict incr final_counts cells_resized
    }
    if {[$inst getLocation] ne $start_location} {
        dict incr final_counts cells_moved
    }
}
dict for {name start} $start_cells {
    if {![string match sg13g2_fill_* [lindex $start 0]] && ![dict exists $kept $name]} {
        dict incr final_counts cells_removed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict incr final_counts nets_rewired
    }
}

set channel [open $build/13_eco_changes.rpt w]
dict for {key value} $final_counts {
    puts $channel [format "%-32s %d" $key $value]
}
dict for {key value} $counts {
    puts $channel [format "%-32s %d" "netlist_update_$key" $value]
}
close $channel
puts "eco: $final_counts"

save_stage 13_eco_route
