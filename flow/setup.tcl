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

# Writes the database, a DEF for the open tools and the netlist.
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

source [file join [file dirname [info script]] checks.tcl]
