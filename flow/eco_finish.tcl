# BASE FINAL STAGE
# finish.tcl reads the routed stage by its name in the base flow, so the routed ECO is copied to
# that name first.
foreach suffix {odb def v} {
    file copy -force $::env(BUILD)/13_eco_route.$suffix $::env(BUILD)/7_route.$suffix
}
source [file join [file dirname [info script]] finish.tcl]
