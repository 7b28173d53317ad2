read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/final.def

# SPARES
set spares [select -type Inst -name spare_* -highlight 1]
if {$spares == 0} {
    error "layout picture: no spare cells"
}

# PICTURE
# Macros, placed cells and the clock wires. Signal wires, supply straps and fill would cover the
# cells.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 20
set width 700
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
save_image -area [list -$margin -$margin [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
    -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Layers/Metal1 false} \
    -display_option {Instances/Physical/* false} $::env(BUILD)/layout.png

# PINS
# The signal pins are far below a pixel at this scale, so each gets a marker on its edge.
set scale [expr {$width / ($die_width + 2 * $margin)}]
set markers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xCenter] / double($dbu) + $margin) * $scale}]
    set y [expr {($die_height + $margin - [$box yCenter] / double($dbu)) * $scale}]
    lappend markers -draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 2.5}] $y]
}
puts "layout picture: $spares spare cells, [expr {[llength $markers] / 2}] pins"
exec convert $::env(BUILD)/layout.png -fill cyan -stroke cyan {*}$markers $::env(BUILD)/layout.png
