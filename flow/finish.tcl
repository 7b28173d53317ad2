source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
load_stage 7_route

# FINAL FILES
# Written ahead of extraction, which drops the router's patches.
file copy -force $build/7_route.odb $build/final.odb
file copy -force $build/7_route.def $build/final.def
file copy -force $build/7_route.v $build/final.v

# CHECKS
check_placement
check_supplies
set faults [wiring_faults]
if {$faults > 0} {
    error "wiring: $faults faults"
}

# EXTRACTION
via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/8_final.spef
# The reports read the capacitance as sign-off does: 1.12 times at the slow corner and 0.88
# times at the fast one.
scale_spef $build/8_final.spef $build/8_final_slow.spef 1.12
scale_spef $build/8_final.spef $build/8_final_fast.spef 0.88
read_spef -corner slow $build/8_final_slow.spef
read_spef -corner fast $build/8_final_fast.spef
# The port budgets follow the mean clock arrival on these parasitics.
read_constraints

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $build/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $build/8_final_hold.rpt
report_checks -path_delay min -group_path_count 5 -corner slow > $build/8_final_hold_slow.rpt
report_clock_skew > $build/8_final_skew.rpt
report_clock_latency $build/8_final_latency.rpt
dict for {pin lead} [macro_clock_offsets $build/8_final_macros.rpt] {
    if {$lead < 0.0 || $lead > 0.5} {
        error "macro clock: $pin is [format %.3f $lead] ns ahead of its chain registers, outside 0 to 0.5 ns"
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_final_limits.rpt

# Worst and total negative slack of each clock and of the reset pins, setup and hold, at each corner.
set channel [open $build/8_final_summary.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach clock {clk link_clk asynchronous} {
            set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            set worst 1e9
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            puts $channel [format "%-5s %-5s %-9s worst %7.3f ns  TNS %9.3f ns  failing %d of %d endpoints" \
                $corner [expr {$delay eq "max" ? "setup" : "hold"}] $clock $worst $total $failing [llength $paths]]
        }
    }
}
close $channel

# MACRO BOUNDARY
# Worst slack into each macro's inputs and out of its outputs, setup and hold, at each corner.
proc worst_slack {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
set channel [open $build/8_final_macro_slack.rpt w]
puts $channel [format "%-48s %-5s %10s %10s %10s %10s" macro corner in_setup in_hold out_setup out_hold]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs [get_pins -quiet "$name/*" -filter "direction == input"]
    set cell [get_cells $name]
    foreach corner {slow fast} {
        puts $channel [format "%-48s %-5s %10s %10s %10s %10s" $name $corner \
            [worst_slack max $corner -to $inputs] [worst_slack min $corner -to $inputs] \
            [worst_slack max $corner -from $cell] [worst_slack min $corner -from $cell]]
    }
}
close $channel

report_tns
report_wns
report_design_area
