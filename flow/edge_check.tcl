# Edges over a limit at the slow corner, read by OpenROAD's timer, which reads them as sign-off
# does; the layout tool's timer read under 0.93 ns at a pin where both read 0.99 ns (release 1.3).
# Environment: EDGE_DEF (routed DEF), TECH_LEF, CELL_LEF, MACRO_LEFS, SLOW_LIBS, EDGE_SPEF (the
# slow corner's parasitics), EDGE_SDC, EDGE_DATA_LIMIT and EDGE_CLOCK_LIMIT (ns), EDGE_OUT (the
# report of report_check_types, then the clock pins over their limit, then the count).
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
set data_limit $::env(EDGE_DATA_LIMIT)
set clock_limit $::env(EDGE_CLOCK_LIMIT)
set_max_transition $data_limit [current_design]
set_max_transition -clock_path $clock_limit [all_clocks]
report_check_types -max_slew -violators > $::env(EDGE_OUT)
set data_count [sta::max_slew_violation_count]

# CLOCK EDGES
# This timer applies a -clock_path limit only where it takes the pin for an ideal clock, and it
# leaves the pins of an ideal clock out of the check altogether, so a propagated clock's pins are
# judged against the data limit alone: on a routed layout it counts no pin over a clock limit of
# 0.2 ns. The pins of the clock network are therefore judged here against the clock limit; those
# over the data limit as well are already in the report above. Each line has the report's columns.
set clock_pins 0
set clock_over {}
set worst_name ""
set worst_slew 0.0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "edges: no slew at clock pin [get_full_name $pin]"
    }
    if {$slew > $worst_slew} {
        set worst_name [get_full_name $pin]
        set worst_slew $slew
    }
    if {$slew > $clock_limit && $slew <= $data_limit} {
        lappend clock_over [list [get_full_name $pin] $slew]
    }
}
if {$clock_pins == 0} {
    error "edges: no pin of a clock network found"
}
set channel [open $::env(EDGE_OUT) a]
puts $channel "clock pins read: $clock_pins"
puts $channel [format "worst clock pin: %s %.4f ns" $worst_name $worst_slew]
puts $channel "clock pins over [format %.2f $clock_limit] ns: [llength $clock_over]"
foreach entry [lsort -real -decreasing -index 1 $clock_over] {
    lassign $entry name slew
    puts $channel [format "%-38s %8.2f %7.2f %7.2f (VIOLATED)" $name $clock_limit $slew [expr {$clock_limit - $slew}]]
}
puts $channel "pins over: [expr {$data_count + [llength $clock_over]}]"
close $channel
