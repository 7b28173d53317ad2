set top $::env(DESIGN_TOP)
set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)

# LIBRARIES
# One corner a session. With both loaded, the fast model takes the slow corner's clock-to-output
# and hides hold misses at the top.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set libs [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach lib $libs {
    read_liberty $lib
}
regexp {sg13g2_stdcell_(\S+)\.lib$} [lindex $libs 0] -> pvt
read_db $build/final.odb

# PARASITICS
# Sign-off extracts with the kit's nominal rules and the technology LEF's cut resistances, which
# the flow's estimates had lowered, and scales all capacitance by 1.12 for max RC and 0.88 for min.
set rc [dict get {slow max fast min} $corner]
set scale [dict get {max 1.12 min 0.88} $rc]
set channel [open $::env(TECH_LEF)]
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
        $layer setResistance $ohms
    }
}
close $channel
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/${top}_nominal.spef
write_spef $nominal

set spef $views/${top}_$rc.spef
set input [open $nominal]
set output [open $spef w]
set section ""
while {[gets $input line] >= 0} {
    if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
        if {$section eq "D_NET"} {
            lassign $line key net total
            set line "$key $net [format %.6g [expr {$total * $scale}]]"
        }
    } elseif {$section eq "CAP" && $line ne ""} {
        set fields [split $line]
        set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $scale}]]]]
    }
    puts $output $line
}
close $input
close $output
file delete $nominal
read_spef $spef

# CONSTRAINTS
# The model is timed from the functional constraints without set_driving_cell, since the
# driver's delay would otherwise be counted into every arc from the ports.
set channel [open $::env(FUNC_SDC)]
set sdc_text [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\M.*$} $sdc_text "" sdc_text
set model_sdc $build/views_${corner}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $sdc_text
close $channel
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $model_sdc]
puts -nonewline $messages
if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages found]} {
    error "constraints: $found"
}

# TIMING MODEL
write_timing_model -library_name ${top}_$pvt $views/${top}_$pvt.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
