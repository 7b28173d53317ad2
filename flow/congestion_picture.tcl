read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# The clock stage's placement, or another layout that CONGESTION_DEF names (the revision's).
if {[info exists ::env(CONGESTION_DEF)]} {
    read_def $::env(CONGESTION_DEF)
} else {
    read_def $::env(BUILD)/6_clock.def
}

# GLOBAL ROUTE
# The same layers and the first cuts of the route stage, so that the map shows the demand that
# detailed routing meets.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} value {0.15 0.15 0.0 0.1} {
    set_global_routing_layer_adjustment $layer $value
}
global_route -allow_congestion

# MACRO GROUPS
# Each picture covers the macros of one kind and a margin round them: the line-buffer stack with
# its shared channel, and the rate buffer with its channel and the link reader.
proc save_congestion {master_name file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin 40.0
    set area {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $area]} {
            set area $corners
        } else {
            set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
                [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
        }
    }
    set area [lmap value $area sign {-1 -1 1 1} { expr {double($value) / $dbu + $sign * $margin} }]
    save_image -area $area -width 900 -display_option {{Heat Maps/Routing Congestion} true} \
        -display_option {Nets/* false} $file
}

gui::set_heatmap Routing rebuild
save_congestion RM_IHPSG13_1P_256x64_c2_bm_bist $::env(BUILD)/line_buffer_congestion.png
save_congestion RM_IHPSG13_2P_256x32_c2_bm_bist $::env(BUILD)/rate_buffer_congestion.png
