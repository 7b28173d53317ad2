# The worst setup paths of each clock at one corner, on a routed layout and its parasitics.
# Environment: PATHS_ODB (database, or a DEF with TECH_LEF, CELL_LEF and MACRO_LEFS), PATHS_SPEF, PATHS_LIBS (the corner's Liberty files), PATHS_SDC,
# PATHS_COUNT (paths for each clock) and PATHS_OUT (folder). Only one corner is loaded, as in
# sign-off, so that no delay of another corner mixes in.
# Writes OUT/paths_CLOCK.rpt (the full reports, with capacitance and edges), OUT/paths_crossings.rpt
# for the bounded paths between the clocks, and OUT/places.tsv, a row for each path: clock (or
# crossings), slack, start and end, and their places in um. flow/worst_paths.py
# groups them.
set out $::env(PATHS_OUT)
file mkdir $out
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
if {[string match *.def $::env(PATHS_ODB)]} {
    # A layout tool's DEF, with the flow's LEFs.
    foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(PATHS_ODB)
} else {
    read_db $::env(PATHS_ODB)
}
set divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}
set count $::env(PATHS_COUNT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {pin} {
    global block dbu
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        lassign [$bterm getFirstPinLocation] found x y
        return [format "%.1f,%.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    format "%.1f,%.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set table [open $out/places.tsv w]
puts $table [join {clock slack start end start_xy end_xy} \t]
foreach clock {clk link_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count $count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -fields {cap slew fanout input_pin} -digits 4 > $out/paths_$clock.rpt
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set start [get_property [lindex [get_property $path points] 0] pin]
        set end [$path pin]
        puts $table [join [list $clock [format %.4f [get_property $path slack]] [get_full_name $start] \
            [get_full_name $end] [place_of $start] [place_of $end]] \t]
    }
}

# CROSSINGS
# The bounded paths between the clocks, in both directions, as the group crossings. Each search
# is written out before the next one, which frees its paths.
set report [open $out/paths_crossings.rpt w]
close $report
foreach {from to} {clk link_clk link_clk clk} {
    set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set start [get_property [lindex [get_property $path points] 0] pin]
        set end [$path pin]
        puts $table [join [list crossings [format %.4f [get_property $path slack]] [get_full_name $start] \
            [get_full_name $end] [place_of $start] [place_of $end]] \t]
    }
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint -fields {cap slew fanout input_pin} -digits 4 >> $out/paths_crossings.rpt
}
close $table

# EDGES
# The slowest edges on clock pins and on data pins, five of each, in OUT/edges.tsv.
set edges {clock {} data {}}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew == 0} continue
    set kind [expr {[get_property $pin is_clock] ? "clock" : "data"}]
    dict lappend edges $kind [list $slew [get_full_name $pin]]
}
set table [open $out/edges.tsv w]
puts $table [join {kind slew_ns pin} \t]
foreach kind {clock data} {
    foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $edges $kind]] 0 4] {
        puts $table [join [list $kind [format %.4f [lindex $entry 0]] [lindex $entry 1]] \t]
    }
}
close $table
