source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set layout $::env(LINK_READY_LAYOUT)
read_db $layout/final.odb
read_constraints
source $::env(RC_FILE)
read_spef -corner slow $layout/8_final_slow.spef

# LINK_READY TO THE READ CONTROL
# Setup slack at the slow corner from link_ready to each register that it reaches.
set paths [find_timing_paths -from [get_ports link_ready] -path_delay max -corner slow \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}]]
set channel [open $::env(LINK_READY_REPORT) w]
puts $channel "layout $layout/final.odb with $layout/8_final_slow.spef (capacitance 1.12 times, as at sign-off), slow corner"
puts $channel [format "worst setup slack %.3f ns over %d registers" [lindex $rows 0 0] [llength $rows]]
foreach row $rows {
    puts $channel [format "%8.3f  %s" {*}$row]
}
close $channel
report_checks -from [get_ports link_ready] -path_delay max -corner slow -format full_clock_expanded
