# SHAPES ABOVE METAL4
# The ECO's stop on a changed shape above its top layer, between two final layouts. One session
# holds one database, so the start layout's shapes are written to a file by a first run, which a
# second run on the revision reads through UPPER_START.
source [file join [file dirname [info script]] eco_wires.tcl]
set change_top Metal4

read_db $::env(UPPER_LAYOUT)
set level [[[ord::get_db_tech] findLayer $change_top] getRoutingLevel]
set shapes [upper_shapes [signal_wires [ord::get_db_block]] $level]
if {![llength $shapes]} {
    error "eco: $::env(UPPER_LAYOUT) has no signal wiring above $change_top"
}
set channel [open $::env(UPPER_OUT) w]
foreach shape $shapes {
    puts $channel $shape
}
close $channel
puts "eco: [llength $shapes] shapes above $change_top in $::env(UPPER_LAYOUT)"

# COMPARISON
if {[info exists ::env(UPPER_START)]} {
    set channel [open $::env(UPPER_START)]
    set start [split [string trimright [read $channel] \n] \n]
    close $channel
    if {![llength $start]} {
        error "eco: $::env(UPPER_START) lists no shapes"
    }
    puts "eco: [llength $start] shapes above $change_top in the start layout"
    set counts [upper_shape_changes $start $shapes $change_top]
    dict for {key value} $counts {
        puts "eco: $key $value"
    }
    dict for {key value} $counts {
        if {$value != 0} {
            error "eco: $key $value, expected 0 in a metal-only change below $change_top"
        }
    }
}
