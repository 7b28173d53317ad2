# Edges over a limit at the slow corner, read by OpenROAD's timer, which reads them as sign-off
# does; the layout tool's timer read under 0.93 ns at a pin where both read 0.99 ns (release 1.3).
# Environment: EDGE_DEF (routed DEF), TECH_LEF, CELL_LEF, MACRO_LEFS, SLOW_LIBS, EDGE_SPEF (the
# slow corner's parasitics), EDGE_SDC, EDGE_DATA_LIMIT and EDGE_CLOCK_LIMIT (ns), EDGE_OUT (the
# report of report_check_types).
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EDGE_DEF)
set ::clock_tree_built 1
source $::env(EDGE_SDC)
set divider [lindex [exec grep -m1 DIVIDER $::env(EDGE_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(EDGE_SPEF)
sta::set_path_divider /
set_max_transition $::env(EDGE_DATA_LIMIT) [current_design]
set_max_transition -clock_path $::env(EDGE_CLOCK_LIMIT) [all_clocks]
report_check_types -max_slew -violators > $::env(EDGE_OUT)
set channel [open $::env(EDGE_OUT) a]
puts $channel "pins over: [sta::max_slew_violation_count]"
close $channel
