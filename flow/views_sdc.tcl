source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS)

# Both corners are loaded, as in the flow, so the reference register of each port budget is the
# one that the layout was timed with.
read_db $build/final.odb
read_spef -corner slow $views/${top}_max.spef
read_spef -corner fast $views/${top}_min.spef
set ::clock_tree_built 1
read_constraints
set sdc $views/[file tail $::env(FLOW_SDC)]
write_sdc $sdc

# The writer names the slow library in every set_driving_cell. The name is dropped, as in the
# committed constraints, so that each corner takes its own sg13g2_buf_2.
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
