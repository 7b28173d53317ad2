source [file join [file dirname [info script]] setup.tcl]

# Every mode's constraints must match the placed design and leave no endpoint untimed. The
# flow itself times the functional mode, so this session reads the others.
load_stage 5_place
check_constraints
