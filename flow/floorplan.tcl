source [file join [file dirname [info script]] setup.tcl]
load_stage 1_synth
check_constraints

# OUTLINE
# The core is a whole number of rows and sites, as near the requested size as the grid allows.
set site_width 0.48
set row_height 3.78
set core_rows [expr {round($::env(CORE_HEIGHT) / $row_height)}]
set core_sites [expr {round($::env(CORE_WIDTH) / $site_width)}]
set margin_x [expr {15 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts "core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"

# TRACKS
# Tracks on Metal1 to Metal5 follow the cells' pin grid, 0.48 um across and 0.42 um up. The core
# margins are whole multiples of both, so the tracks stay in step with the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Macros of one kind, ordered by the index in their instance names (macro k of the line buffer
# holds pixels 2k and 2k+1).
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set indices [regexp -all -inline {[0-9]+} [$inst getName]]
        lappend found [list [lindex $indices end] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# MACRO GAP
# Macros stand 2.4 um apart where they face each other. Their n-wells reach their edges, and wells
# that are not joined need 1.8 um between them. The Metal5 straps of two macro grids end 1 um beyond
# each macro. The gap holds no row, and the router may cross it at the usual spacing to the macros'
# obstructions.
set macro_gap 2.4

# LINE BUFFER
# Three rows of two in the north-west corner. Rows 1 and 2 face one shared channel and row 3
# stands back to back with row 2, facing the open core. Every pin lies on the macro's south
# edge at R0. Both chains shift from macro 5 towards macro 0, and they cross between rows only
# at the east end of the stack. Macro 0, whose register gives the read data, is placed in row 3
# at the west end beside the vertical Haar. The chain then runs east along row 3, round the east
# end into the channel, west along row 2 and back east along row 1, so that macro 5, which takes
# the write data, lies at the channel's mouth.
set line_macros [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $line_macros] != 6} {
    error "floorplan: [llength $line_macros] line-buffer macros, expected 6"
}
lassign [master_size [lindex $line_macros 0]] line_width line_height
set line_channel 140.0
set row1_y [expr {$core_top - $line_height}]
set row2_y [expr {$row1_y - $line_channel - $line_height}]
set row3_y [expr {$row2_y - $line_height - $macro_gap}]
set west_x $core_left
set east_x [expr {$core_left + $line_width + $macro_gap}]
set line_slots [list \
    [list $west_x $row3_y R0] [list $east_x $row3_y R0] \
    [list $east_x $row2_y MX] [list $west_x $row2_y MX] \
    [list $west_x $row1_y R0] [list $east_x $row1_y R0]]
foreach inst $line_macros slot $line_slots {
    place_at $inst {*}$slot
}
set line_stack_right [expr {$east_x + $line_width}]
set line_stack_bottom $row3_y

# RATE BUFFER
# A 2 x 2 block in the south-east corner. The lower row is mirrored, so all four macros face
# one channel, whose east end holds the link reader. The two columns stand 20 um apart: the
# upper row is otherwise a wall of 1,408 um between the channel and the core north of it, which
# Metal4 cannot cross over the macros, and every net from the core to the channel went round
# its west end. In release 1.0 such nets were up to eight times their span (record Timing).
set rate_macros [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $rate_macros] != 4} {
    error "floorplan: [llength $rate_macros] rate-buffer macros, expected 4"
}
lassign [master_size [lindex $rate_macros 0]] rate_width rate_height
set rate_channel 100.0
set lower_y $core_bottom
set upper_y [expr {$core_bottom + $rate_height + $rate_channel}]
set rate_east_x [expr {$core_right - $rate_width}]
set rate_corridor 20.0
set rate_west_x [expr {$rate_east_x - $rate_corridor - $rate_width}]
set rate_slots [list \
    [list $rate_west_x $lower_y MX] [list $rate_west_x $upper_y R0] \
    [list $rate_east_x $lower_y MX] [list $rate_east_x $upper_y R0]]
foreach inst $rate_macros slot $rate_slots {
    place_at $inst {*}$slot
}
set rate_block_top [expr {$upper_y + $rate_height}]
set rate_channel_bottom [expr {$lower_y + $rate_height}]
set rate_channel_top $upper_y

check_macros

# KEEP-OUTS
# Hard keep-outs along the sides of each macro group that face cells, and a narrow one at each
# pin face so that the pins stay reachable on Metal2. The mouth of the line-buffer channel stays
# open for the chains.
set halo 10.0
set pin_gap 2.0
cut_rows -halo_width_x $pin_gap -halo_width_y $pin_gap
create_blockage -region [list $line_stack_right $row3_y [expr {$line_stack_right + $halo}] [expr {$row2_y + $line_height}]]
create_blockage -region [list $line_stack_right $row1_y [expr {$line_stack_right + $halo}] $core_top]
create_blockage -region [list $core_left [expr {$row3_y - $pin_gap}] $line_stack_right $row3_y]
create_blockage -region [list $core_left [expr {$row1_y - $pin_gap}] $line_stack_right $row1_y]
create_blockage -region [list $core_left [expr {$row2_y + $line_height}] $line_stack_right [expr {$row2_y + $line_height + $pin_gap}]]
create_blockage -region [list [expr {$rate_west_x - $halo}] $core_bottom $rate_west_x $rate_block_top]
create_blockage -region [list [expr {$rate_west_x - $halo}] $rate_block_top $core_right [expr {$rate_block_top + $halo}]]
# The corridor between the rate-buffer columns carries wires only: its two sides are macro halos.
create_blockage -region [list [expr {$rate_west_x + $rate_width}] $core_bottom $rate_east_x $rate_block_top]
create_blockage -region [list $rate_west_x $rate_channel_bottom $core_right [expr {$rate_channel_bottom + $pin_gap}]]
create_blockage -region [list $rate_west_x [expr {$rate_channel_top - $pin_gap}] $core_right $rate_channel_top]

# CHANNELS
# Partial blockages keep the macro channels for their own chain registers, capture registers,
# buffers and hold cells.
set channel_density 50
create_blockage -max_density $channel_density -region [list $core_left [expr {$row2_y + $line_height + $pin_gap}] $line_stack_right [expr {$row1_y - $pin_gap}]]
create_blockage -max_density $channel_density -region [list $rate_west_x [expr {$rate_channel_bottom + $pin_gap}] $core_right [expr {$rate_channel_top - $pin_gap}]]

# PIN FACE REGISTERS
# Registers that read a macro's outputs through at most three gates, or drive its inputs through
# at most one, are held in a region along its pin face during global placement. Otherwise
# placement pulls them towards their neighbours in the chain, and the read data, which arrives
# late in the cycle, loses its margin to wire. Registers that several macros share (address,
# enables) stay free. Each region is only as deep as its registers need, because other cells
# are kept out of it. Its depth counts the registers as scan flops, a third larger, and one row
# more, since the macro edges do not fall on row boundaries.
# The gates between a macro's outputs and its own registers join the region too. Left free, the
# rate buffer's capture multiplexers (a22oi and inverter, 64 a macro) were pushed out of the
# full channel at placement seed 2, over the upper macro row, while their registers stayed at
# the pin face: 18 cells north of the row, 2.1 and 2.9 ns of wire on two stages of one bit. At
# seed 1 nothing but the draw kept them in the channel.
set face_fill 0.35
set scan_growth 1.3
proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Registers that a net reaches forward through at most the given number of gates.
proc registers_reached {net levels} {
    set found {}
    set front [list $net]
    for {set level 0} {$level <= $levels && [llength $front]} {incr level} {
        set next_front {}
        foreach front_net $front {
            foreach load [$front_net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_register $inst]} {
                    lappend found $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_front [$output getNet]
                    }
                }
            }
        }
        set front $next_front
    }
    return $found
}

# Registers that drive a net backward through at most the given number of gates.
proc registers_driving {net levels} {
    set found {}
    set front [list $net]
    for {set level 0} {$level <= $levels && [llength $front]} {incr level} {
        set next_front {}
        foreach front_net $front {
            set driver [net_driver $front_net]
            if {$driver eq "" || [[$driver getMaster] isBlock]} continue
            if {[is_register $driver]} {
                lappend found $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next_front [$input getNet]
                }
            }
        }
        set front $next_front
    }
    return $found
}

proc neighbour_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
        if {[$iterm isOutputSignal]} {
            lappend found {*}[registers_reached $net 3]
        } else {
            lappend found {*}[registers_driving $net 1]
        }
    }
    lsort -unique $found
}

# Gates that only a macro's outputs reach, within the same three levels, and whose loads are all
# its own registers or such gates.
proc read_path_gates {macro members} {
    set cone {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set front [list $net]
        for {set level 0} {$level < 3 && [llength $front]} {incr level} {
            set next_front {}
            foreach front_net $front {
                foreach load [$front_net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
                    dict set cone $inst 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_front [$output getNet]
                        }
                    }
                }
            }
            set front $next_front
        }
    }
    set kept [dict keys $cone]
    while {1} {
        set allowed [concat $members $kept]
        set next_kept {}
        foreach gate $kept {
            set inside 1
            foreach output [$gate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {$load ne $output && [$load getInst] ni $allowed} {
                        set inside 0
                    }
                }
                if {[llength [[$output getNet] getBTerms]]} {
                    set inside 0
                }
            }
            if {$inside} {
                lappend next_kept $gate
            }
        }
        if {[llength $next_kept] == [llength $kept]} {
            return $kept
        }
        set kept $next_kept
    }
}

set claims {}
foreach macro [concat $line_macros $rate_macros] {
    foreach register [neighbour_registers $macro] {
        dict lappend claims $register $macro
    }
}
set face_index 0
set gate_claims {}
foreach macro [concat $line_macros $rate_macros] {
    set members {}
    dict for {register owners} $claims {
        if {[llength $owners] == 1 && [lindex $owners 0] eq $macro} {
            lappend members $register
        }
    }
    dict set face_members $macro $members
    foreach gate [read_path_gates $macro $members] {
        dict lappend gate_claims $gate $macro
    }
}
foreach macro [concat $line_macros $rate_macros] {
    set members [dict get $face_members $macro]
    set gates {}
    dict for {gate owners} $gate_claims {
        if {[llength $owners] == 1 && [lindex $owners 0] eq $macro} {
            lappend gates $gate
        }
    }
    set member_area 0
    foreach register $members {
        set master [$register getMaster]
        incr member_area [expr {round($scan_growth * [$master getWidth] * [$master getHeight])}]
    }
    foreach gate $gates {
        set master [$gate getMaster]
        incr member_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set box [$macro getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set depth [expr {double($member_area) / ($x2 - $x1) / $face_fill / $dbu}]
    set depth [expr {$pin_gap + $row_height * (ceil($depth / $row_height) + 1)}]
    if {[$macro getOrient] eq "MX"} {
        set y1 [expr {[$box yMax] + round($pin_gap * $dbu)}]
        set y2 [expr {[$box yMax] + round($depth * $dbu)}]
    } else {
        set y1 [expr {[$box yMin] - round($depth * $dbu)}]
        set y2 [expr {[$box yMin] - round($pin_gap * $dbu)}]
    }
    set region [odb::dbRegion_create $block "pin_face_$face_index"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region "pin_face_$face_index"]
    foreach inst [concat $members $gates] {
        $group addInst $inst
    }
    puts "pin face of [$macro getName]: [llength $members] registers, [llength $gates] gates, [format %.1f $depth] um deep"
    incr face_index
}

# LINK READER
# The registers that link_ready reaches through at most three gates, and those that drive the
# link outputs, are held at the east end of the rate-buffer channel next to the link pins.
# West of them a hard blockage keeps room for the spare group of the change order's reader logic
# (about 80 gates and two flops), which placement puts there in its stead (flow/spares.tcl).
set reader_registers {}
lappend reader_registers {*}[registers_reached [[$block findBTerm link_ready] getNet] 3]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match link_* [$bterm getName]]} {
        lappend reader_registers {*}[registers_driving [$bterm getNet] 1]
    }
}
set reader_registers [lsort -unique $reader_registers]
set reader_area 0
foreach register $reader_registers {
    set master [$register getMaster]
    incr reader_area [expr {[$master getWidth] * [$master getHeight]}]
}
set reader_height 40.0
set reader_width [expr {max(40.0, double($reader_area) / $dbu / $dbu / $reader_height / $face_fill)}]
set reader_bottom [expr {($rate_channel_bottom + $rate_channel_top - $reader_height) / 2}]
set reader_left [expr {$core_right - $reader_width}]
set region [odb::dbRegion_create $block link_reader]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($reader_left * $dbu)}] [expr {round($reader_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round(($reader_bottom + $reader_height) * $dbu)}]
set group [odb::dbGroup_create $region link_reader]
foreach register $reader_registers {
    if {[$register getGroup] eq "NULL"} {
        $group addInst $register
    }
}
puts "link reader: [llength $reader_registers] registers, [format %.1f $reader_width] um wide"

source [file join [file dirname [info script]] spares.tcl]
create_blockage -region [list [expr {$reader_left - $spare_room_width}] $reader_bottom $reader_left [expr {$reader_bottom + $reader_height}]]

# PINS
# Video, clock and reset go on the west edge below the line buffer, the link port on the east
# edge at the rate-buffer channel, status on the east edge above the rate buffer, and scan on the
# south edge west of the rate buffer.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set west_top [expr {$line_stack_bottom - 20}]
set_io_pin_constraint -region left:[expr {$core_bottom + 20}]-$west_top \
    -pin_names [port_names {vid_* clk rst_n}]
set_io_pin_constraint -region right:$rate_channel_bottom-$rate_channel_top \
    -pin_names [port_names {link_*}]
set_io_pin_constraint -region right:[expr {$rate_block_top + 20}]-[expr {$rate_block_top + 220}] \
    -pin_names [port_names {status_*}]
# The scan pins keep the span of release 1.0, which ended 20 um short of a west column placed
# 2.4 um from the east one.
set scan_pins_east [expr {$rate_east_x - $macro_gap - $rate_width - 20}]
set_io_pin_constraint -region bottom:[expr {$core_left + 20}]-$scan_pins_east \
    -pin_names [port_names {scan_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Every signal pin then takes the place that it had in release 1.0 (flow/pin_places.csv, written
# by flow/pin_places.py), so that the chip keeps its wiring to the block. place_pins alone moved
# 24 of them once the rate-buffer columns stood apart.
set pin_file [file join [file dirname [info script]] pin_places.csv]
set channel [open $pin_file]
set pins_kept 0
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: $pin_file names a pin $name that the design lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr pins_kept
}
close $channel
set signal_pins [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
if {$pins_kept != $signal_pins} {
    error "floorplan: $pins_kept pins placed from $pin_file, the design has $signal_pins"
}

# TIE CELLS
# Constant macro pins get tie cells of their own, each driving at most eight neighbouring pins,
# so that placement puts them at the pin face. Constant pins of logic keep the tie cells of
# synthesis.
set tie_fanout 8
set tie_kinds {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_count 0
foreach tie [[ord::get_db_block] getInsts] {
    set master_name [[$tie getMaster] getName]
    if {![dict exists $tie_kinds $master_name]} continue
    set tie_master [$tie getMaster]
    set tie_pin [dict get $tie_kinds $master_name]
    set net [[$tie findITerm $tie_pin] getNet]
    if {$net eq "NULL"} continue
    set by_macro {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![[$load getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend by_macro [$load getName] [list $x $y $iterm]
    }
    dict for {macro_name pins} $by_macro {
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set group [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
            set name "tie_macro_$tie_count"
            incr tie_count
            set new_tie [odb::dbInst_create $block $tie_master $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            [$new_tie findITerm $tie_pin] connect $new_net
            foreach pin $group {
                set iterm [lindex $pin 2]
                $iterm disconnect
                $iterm connect $new_net
            }
        }
    }
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "tie cells at macro pins: $tie_count"

save_stage 2_floorplan
