read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/placed.def

# Cells, macros and pins only: supply straps and tracks would hide the placement. Below about
# 900 pixels across the cells are too small to be drawn.
save_image -width 900 -display_option {Layers/* false} $::env(BUILD)/placed.png
