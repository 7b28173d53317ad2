set top $env(DESIGN_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(FLOW_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF) $env(MACRO_LEFS)] {
    read_lef -library $lef
}

# CELLS
# Only sg13g2_dfrbpq_1 is left as a flop, so that every register swaps one to one for
# sg13g2_sdfrbpq_1 after the floorplan.
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and are neither merged nor dropped while constant, so the
# equivalence check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n link_rst_n}
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# RESULTS
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
write_register_record $out/synth_registers.tsv
write_netlist $env(SYNTH_NETLIST)
