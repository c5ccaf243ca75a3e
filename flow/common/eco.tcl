# Timing ECO on the routed database, against its extracted parasitics

source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_clock_leaves.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
source [file join [file dirname [info script]] eco_finish.tcl]
