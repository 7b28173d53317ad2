# Where each rate-buffer bank's read path stands after placement: the cells that its B_DOUT pins
# reach through at most six cells, up to and with the capture registers, against the channel
# between the macro rows. Writes one row per bank to READ_PATH_OUT.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(READ_PATH_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# MACRO ROWS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 4} {
    error "read path: [llength $banks] rate-buffer macros, expected 4"
}
set lower_tops {}
set upper_bottoms {}
set block_west 1e12
set block_east 0
foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MX"} {
        lappend lower_tops [$box yMax]
    } else {
        lappend upper_bottoms [$box yMin]
    }
    set block_west [expr {min($block_west, [$box xMin])}]
    set block_east [expr {max($block_east, [$box xMax])}]
}
set channel_bottom [tcl::mathfunc::max {*}$lower_tops]
set channel_top [tcl::mathfunc::min {*}$upper_bottoms]

# READ PATH
set channel [open $::env(READ_PATH_OUT) w]
foreach bank [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
    set box [$bank getBBox]
    set face [expr {[$bank getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set cells {}
    set front {}
    foreach iterm [$bank getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set level 0} {$level < 6 && [llength $front]} {incr level} {
        set next_front {}
        foreach net $front {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $cells $inst]} continue
                set register [string match sg13g2_*df* [[$inst getMaster] getName]]
                dict set cells $inst $register
                if {$register} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_front [$output getNet]
                    }
                }
            }
        }
        set front $next_front
    }
    set counts {gates 0 registers 0 channel 0 north 0 other 0}
    set deepest 0.0
    dict for {inst register} $cells {
        dict incr counts [expr {$register ? "registers" : "gates"}]
        lassign [$inst getLocation] x y
        if {$x >= $block_west && $x <= $block_east && $y >= $channel_bottom && $y <= $channel_top} {
            dict incr counts channel
        } elseif {$y > $channel_top} {
            dict incr counts north
        } else {
            dict incr counts other
        }
        set deepest [expr {max($deepest, abs($y - $face) / $dbu)}]
    }
    puts $channel [format "%s %s %d %d %d %d %d %.1f" $::env(READ_PATH_LABEL) [string map {\\ {}} [$bank getName]] \
        [dict get $counts gates] [dict get $counts registers] [dict get $counts channel] [dict get $counts north] \
        [dict get $counts other] $deepest]
}
close $channel
