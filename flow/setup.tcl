set top $::env(DESIGN_TOP)
set build $::env(BUILD)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

# Saved stages hold the design; the first stage reads the synthesized netlist.
proc load_stage {name} {
    global top build
    if {$name eq "1_synth"} {
        read_verilog $build/1_synth.v
        link_design $top
    } else {
        read_db $build/$name.odb
    }
    read_constraints
    source $::env(RC_FILE)
}

# VIA RESISTANCE
# The platform's RC settings give each cut of Via1 to Via4 2 ohms, a tenth of the 20 ohms of the
# technology LEF's cut layers (TopVia1 4, TopVia2 2.2). Extraction takes wire resistance from its
# rules and via resistance from these settings, while sign-off's extraction counts the LEF's
# values: a long routed net of release 1.0 with 102 vias read 1,313 ohms here and 3,170 ohms at
# sign-off, and its path 0.44 ns faster (record Timing). So the LEF's values are set before each
# extraction. Estimates before routing keep the platform's settings, whose wire resistances were
# fitted together with its via values; with the LEF's vias they read the gated line-buffer
# branches 0.3 to 0.5 ns later than their routes.
proc via_resistance {} {
    foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        # The resistance unit of these settings is the kilohm of the Liberty files.
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

# Writes the database, a DEF for the open tools and the netlist.
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

source [file join [file dirname [info script]] checks.tcl]

# A copy of a SPEF with every capacitance scaled, as sign-off scales its extraction for the slow
# (1.12) and fast (0.88) corners.
proc scale_spef {input_file output_file scale} {
    set input [open $input_file]
    set output [open $output_file w]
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
}


# A repair with the scan controls free. Both modes hold scan_en and scan_mode by case analysis,
# and the repairs skip every net that these hold constant: the scan enable's tree and the reset
# pins that scan_mode selects, which sign-off still holds to the transition limits (edges up to
# 1.97 ns at its slow corner in a first layout with the limits). The functional case analysis
# is set again afterwards. The clock stage measures its trees with the controls held, since
# free they open the scan paths into the macros' chain registers.
proc with_scan_free {script} {
    set controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $controls
    set failed [catch {uplevel 1 $script} message options]
    set_case_analysis 0 $controls
    return -options $options $message
}
