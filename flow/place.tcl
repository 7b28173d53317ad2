source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source $::env(PNR_HOOKS)
load_stage 4_pdn

# LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACRO TIE CELLS
# Tie cells that drive only macro pins are kept as they are, or repair would put a buffer behind
# nearly every pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $loads] && [llength [lsearch -all -inline -not [lmap load $loads { [[$load getInst] getMaster] isBlock }] 1]] == 0} {
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
}

# TIE CELLS
# Each constant input of logic gets a tie cell of its own, which global placement puts beside it.
# Synthesis left one tie cell for many pins, such as the 82 reset pins of the flops without a
# reset; the placer's repair then drove them through inverter trees, whose nets crossed the rate
# buffer and had edges of up to 1.97 ns at sign-off's slow corner. The layout tool reads such
# constant nets as sharp and does not repair them. The macros' tie cells are under dont_touch
# and keep their groups of eight.
set tie_count 0
foreach tie [$block getInsts] {
    if {[$tie isDoNotTouch] || ![regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName] -> level]} continue
    set pin [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set loads [lmap iterm [$net getITerms] { expr {$iterm ne $pin && [$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm [lrange $loads 1 end] {
        set name "tie_logic_$tie_count"
        set new_tie [odb::dbInst_create $block [$tie getMaster] $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        [$new_tie findITerm [[$pin getMTerm] getName]] connect $new_net
        $iterm disconnect
        $iterm connect $new_net
        incr tie_count
    }
}
puts "tie cells of logic: $tie_count added"
global_connect

# LINE-BUFFER CLOCK GATES
# The write and read gates stand side by side at the south end of the gap between the stack's
# columns, under row 3, where their registers' trees start (specification, Line-buffer clock
# trees). Global placement keeps them there and puts their enable logic around them.
set line_macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match *line_buffer* [$inst getName]] ? $inst : [continue]}
}]
set row3 [lrange [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $line_macros] 0 1]
set row3 [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row3]
set dbu [$block getDbUnitsPerMicron]
set gap_x [expr {([[[lindex $row3 0] getBBox] xMax] + [[[lindex $row3 1] getBBox] xMin]) / 2}]
set gate_y [expr {[[[lindex $row3 0] getBBox] yMin] - 12 * $dbu}]
set line_gates {}
foreach name {u_front.u_line_buffer.u_write_gate.u_cell u_front.u_line_buffer.u_read_gate.u_cell} side {-1 1} {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "line-buffer clock gates: no $name"
    }
    set width [[$gate getMaster] getWidth]
    set x [expr {$side < 0 ? $gap_x - 2 * $dbu - $width : $gap_x + 2 * $dbu}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$gate_y < [$box yMin] || $gate_y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        set gate_y [$box yMin]
        $gate setOrient [$row getOrient]
    }
    $gate setLocation $x $gate_y
    $gate setPlacementStatus FIRM
    lappend line_gates $gate
    puts [format "line-buffer clock gate %s at %.2f %.2f" $name [expr {$x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
}

# GLOBAL PLACEMENT
# The placer's draw follows PLACE_SEED, which the release keeps at 4; another seed gives the
# spread of the figures.
set placement_density 0.62
# Timed placement and setup repair give the slack beyond their targets back for area and power.
# Release 1.1 kept the median of the 50 worst clk paths above +0.47 ns at sign-off, against a
# goal of 0.10 ns.
give_back_spare_slack
place_globally $::env(PLACE_SEED) -density $placement_density -timing_driven

foreach gate $line_gates {
    $gate setPlacementStatus PLACED
}

# The pin face regions and the partial blockages of the channels have done their work once
# global placement has spread the cells. Both are removed before legalization, because the
# detailed placer keeps every other cell out of a region and treats a partial blockage as a
# full one, which would empty the channels.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SPARE CELLS
# The groups go in where global placement put the registers, the link group into the room kept
# for it west of the link reader, before the chains are stitched so that their flops join them.
set room {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
        abs(([$box xMax] - [$box xMin]) / double([$block getDbUnitsPerMicron]) - $spare_room_width) < 0.01 &&
        abs(([$box yMax] - [$box yMin]) / double([$block getDbUnitsPerMicron]) - $spare_room_height) < 0.01} {
        lappend room $blockage
    }
}
if {[llength $room] != 1} {
    error "spares: [llength $room] rooms of $spare_room_width x $spare_room_height um, expected one"
}
place_spare_groups [lindex $room 0] $build/spare_groups.txt

# SCAN CHAINS
stitch_scan_chains $build/scan_chains.txt
check_constraints

# RESET TREES
build_reset_trees {rst_n link_rst_n}
hold_reset_trees {rst_n link_rst_n}
global_connect

# ELECTRICAL REPAIR
# Buffer trees for scan_en, the resets and other wide nets, then legal places for all cells.
# Edges and loads keep 12% of each limit in hand, the share by which sign-off's slow corner
# reads more wire capacitance than these estimates. The scan controls are left free for the
# repair, so that the nets they hold constant in each mode are repaired too (setup.tcl).
estimate_parasitics -placement
with_scan_free {repair_design -slew_margin 12 -cap_margin 12}
detailed_placement
check_placement
check_supplies

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $build/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build/5_place_hold.rpt
# Worst slack, worst and total negative slack of each clock at the slow corner.
set channel [open $build/5_place_summary.rpt w]
foreach clock {clk link_clk} {
    set paths [find_timing_paths -path_group $clock -path_delay max -corner slow \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $channel [format "%-9s worst %7.3f ns  WNS %7.3f ns  TNS %9.3f ns  failing %d of %d endpoints" \
        $clock $worst [expr {min(0.0, $worst)}] $total $failing [llength $paths]]
}
close $channel
report_tns
report_wns
report_design_area

save_stage 5_place
file copy -force $build/5_place.def $build/placed.def
