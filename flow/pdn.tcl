source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan

# SUPPLIES
# Both SRAM supplies, the periphery and the array, go on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps across and TopMetal1 straps upright. The TopMetal1 straps are the
# block's supply pins, since TopMetal2 belongs to the chip. Rails and Metal5 straps run the same
# way, so the rails take via stacks straight up to TopMetal1.
# Each Metal5 strap lies on a rail of its own net and is joined to it, or it would cut that rail
# off from the via stacks to TopMetal1. VSS rails lie at even and VDD rails at odd multiples of
# the row height above the core's edge, so the pitch is an even and the half pitch an odd number
# of rows. The join is split into stacks 20 um apart: one stack along the whole strap would wall
# off Metal2 to Metal4, and global routing then found no vertical room across any strap.
# The technology LEF wants two cuts in any via to Metal1-5 wider than 1.4 um (MINIMUMCUT), and
# a split stack from the via4Array rule has one Via4 cut under the 2.2 um strap. That rule is
# left out of the join, so the layout tool takes the double-cut Via4_DC1L.
set row_height 3.78
set strap_width 2.2
set strap_pitch [expr {18 * $row_height}]
set strap_offset [expr {10 * $row_height - $strap_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 18.9
set join_pitch 20.0
add_pdn_connect -grid core -layers {Metal1 Metal5} \
    -split_cuts [list Metal2 $join_pitch Metal3 $join_pitch Metal4 $join_pitch] \
    -dont_use_vias {^via4Array$}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The SRAMs bring their supplies up on Metal4 stripes, which Metal5 straps cross.
set macro_strap_pitch 20.0
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies
check_macros
save_stage 4_pdn
