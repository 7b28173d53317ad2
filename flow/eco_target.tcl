source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 1_synth
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN
# The revision's netlist takes the start layout's scan as it is: the same flop kinds, since
# placement sized some flops up, and the same chains, so that the layout keeps its scan wiring.
swap_scan_flops

set channel [open $build/10_eco_chains.txt]
set chains [split [string trim [read $channel]] "\n"]
close $channel

proc source_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $bterm connect $net
        }
        return $net
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan: $name of the start layout is not in the revision"
    }
    output_net $inst
}

# SPARE CELLS
# The start layout's spare cells join the revision's netlist as they stand, so that the netlist
# update keeps them for the change to use.
set spares 0
foreach line $chains {
    lassign $line kind name master_name pins
    if {$kind ne "spare"} continue
    odb::dbInst_create $block [$db findMaster $master_name] $name
}
foreach line $chains {
    lassign $line kind name master_name pins
    if {$kind ne "spare"} continue
    set inst [$block findInst $name]
    foreach {pin net_name} $pins {
        if {[regexp {^q:(.+)$} $net_name -> flop]} {
            set net [output_net [$block findInst $flop]]
        } elseif {[regexp {^port:(.+)$} $net_name -> port]} {
            set net [[$block findBTerm $port] getNet]
        } elseif {[regexp {^reset:(.+)$} $net_name -> register]} {
            set net [[[$block findInst $register] findITerm RESET_B] getNet]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        [$inst findITerm $pin] connect $net
    }
    incr spares
}
puts "spares: $spares cells of the start layout"

set stitched 0
set resized 0
foreach line $chains {
    lassign $line kind name master_name source
    if {$kind eq "spare"} continue
    if {$kind eq "flop"} {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "scan: flop $name of the start layout is not in the revision"
        }
        if {[[$flop getMaster] getName] ne $master_name} {
            $flop swapMaster [$db findMaster $master_name]
            incr resized
        }
        connect_pin $flop SCD [source_net $source]
        incr stitched
    } else {
        set source $master_name
        set driver ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "scan: $name has no output buffer"
        }
        connect_pin $driver A [source_net $source]
    }
}

# Every scan flop of the revision must have a place in a chain.
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$flops != $stitched} {
    error "scan: $flops scan flops in the revision, $stitched in the start layout's chains"
}
puts "scan: $stitched flops stitched as in the start layout, $resized sized as there"

check_constraints
write_verilog $build/10_eco_target.v
