source [file join [file dirname [info script]] setup.tcl]
load_stage 5_place

# CLOCK TREES
# The kit's fanout limit of 8 binds clock nets too, so no leaf drives more than eight sinks.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 50 -max_skew 0.15 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
detailed_placement

# Port budgets count from the mean clock arrival, which exists only once the trees do, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
check_constraints

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build/6_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $build/6_clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build/6_clock_hold.rpt

save_stage 6_clock
