# BAD COPY ABOVE METAL4
# A copy of a final layout with one Metal5 segment of a signal net one track higher, for
# make eco_upper_shapes_fails. The segment stands alone on its track, and the track above is free
# along its span, so the comparison names exactly this segment as gone and its copy as new.
source [file join [file dirname [info script]] eco_wires.tcl]
read_db $::env(UPPER_LAYOUT)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
set pitch [$layer getPitch]
set wires [signal_wires $block]
set upper [upper_shapes $wires [expr {[$layer getRoutingLevel] - 1}]]

# Metal5 spans by track
set tracks {}
set standing {}
foreach shape $upper {
    dict set standing $shape 1
    lassign $shape kind name x1 y1 x2 y2
    if {$kind eq "segment" && $name eq "Metal5"} {
        dict lappend tracks [list $y1 $y2] [list $x1 $x2]
    }
}

proc track_free {tracks y1 y2 x1 x2} {
    if {![dict exists $tracks [list $y1 $y2]]} {
        return 1
    }
    foreach span [dict get $tracks [list $y1 $y2]] {
        lassign $span from to
        if {$from <= $x2 && $x1 <= $to} {
            return 0
        }
    }
    return 1
}

# First horizontal segment by net name that can move
set moved ""
foreach name [lsort [dict keys $wires]] {
    foreach shape [dict get $wires $name] {
        lassign $shape kind layer_name x1 y1 x2 y2
        if {$kind ne "segment" || $layer_name ne "Metal5" || $x2 - $x1 <= $y2 - $y1 || ![dict exists $standing $shape]} continue
        set up1 [expr {$y1 + $pitch}]
        set up2 [expr {$y2 + $pitch}]
        if {[track_free $tracks $up1 $up2 $x1 $x2]} {
            set moved [list $name $shape [list segment Metal5 $x1 $up1 $x2 $up2]]
            break
        }
    }
    if {$moved ne ""} break
}
if {$moved eq ""} {
    error "eco: no Metal5 segment to move in $::env(UPPER_LAYOUT)"
}

lassign $moved name shape above
set shapes [dict get $wires $name]
set index [lsearch -exact $shapes $shape]
write_wire [$block findNet $name] [lreplace $shapes $index $index $above]
puts "eco: $name: $shape moved to $above"

set channel [open $::env(UPPER_BAD)/moved.txt w]
puts $channel $shape
puts $channel $above
close $channel
write_db $::env(UPPER_BAD)/final.odb
