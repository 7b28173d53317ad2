# The routed base with its spare cells highlighted: every cell named spare_* in the first
# highlight colour, over the placed cells and macros, without wires.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/final.def
set count [select -type Inst -name spare_* -highlight 0]
puts "spares picture: $count cells highlighted"
if {$count == 0} {
    error "spares picture: no spare cells"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 700 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} $::env(BUILD)/spares.png
