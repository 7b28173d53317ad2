source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_db $::env(ECO_START)/final.odb
set block [ord::get_db_block]

# SCAN CHAINS OF THE START LAYOUT
# Each scan flop's shift source (a register or a scan_in port) and the register behind each
# scan_out port, traced back through the buffers, delay cells and inverter pairs that layout put
# on the way.
proc shift_source {start} {
    set net $start
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && !$inverted} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master_name] && [[$driver getMTerm] getName] eq "Q" && !$inverted} {
            return [$inst getName]
        }
        if {[string match sg13g2_inv_* $master_name]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master_name]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan: no register or scan input behind [$start getName]"
}

set channel [open $build/10_eco_chains.txt w]
set flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master_name]} continue
    puts $channel [list flop [$inst getName] $master_name [shift_source [[$inst findITerm SCD] getNet]]]
    incr flops
}
set outputs 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    puts $channel [list out [$bterm getName] [shift_source [$bterm getNet]]]
    incr outputs
}

# SPARE CELLS OF THE START LAYOUT
# Each spare cell with its pins' nets, so that the revision's netlist holds them too and the
# netlist update keeps them: the group's own nets by name, scan_en and the clock by their ports,
# a flop's reset by a register on the same reset tree, and the clock gate's enable by the flop
# that drives it. The flops' scan inputs and outputs follow the chains above.
# A register, not a spare, whose reset pin the same reset tree feeds: up the tree's buffers to
# its root, then down them to the first register.
proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc reset_register {net} {
    while {[set driver [buffer_driver $net]] ne ""} {
        set net [[$driver findITerm A] getNet]
    }
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [$inst getName]]} {
                return [$inst getName]
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial] || $pin in {SCD Q}} continue
        if {$pin eq "GATE"} {
            # The group's last flop, through any buffers that layout put on the way.
            lappend pins $pin q:[shift_source $net]
        } elseif {$pin eq "SCE"} {
            lappend pins $pin port:scan_en
        } elseif {$pin eq "CLK" && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend pins $pin port:[clock_root $iterm]
        } elseif {$pin eq "RESET_B"} {
            # The reset of a register on the same reset tree, which keeps its name in the revision.
            set register [reset_register $net]
            if {$register eq ""} {
                error "spares: no register shares the reset of [$inst getName]"
            }
            lappend pins $pin reset:$register
        } elseif {[string match spare_* [$net getName]]} {
            lappend pins $pin [$net getName]
        } else {
            error "spares: [$inst getName]/$pin is on [$net getName], outside its group"
        }
    }
    puts $channel [list spare [$inst getName] [[$inst getMaster] getName] $pins]
    incr spares
}
close $channel
puts "scan: $flops flops and $outputs scan outputs of the start layout; $spares spare cells"
