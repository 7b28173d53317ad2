source [file join [file dirname [info script]] setup.tcl]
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
close $channel
puts "scan: $flops flops and $outputs scan outputs of the start layout"
