# Timing ECO on the routed database, against its extracted parasitics

source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_clock_leaves.tcl]
if {[info exists ::env(ECO_CLOCK_DRIVERS)] && $::env(ECO_CLOCK_DRIVERS)} {
    source [file join [file dirname [info script]] eco_clock_drivers.tcl]
}
if {[info exists ::env(ECO_PORT_SKEW_PS)]} {
    source [file join [file dirname [info script]] eco_port_skew.tcl]
}
source [file join [file dirname [info script]] eco_repair.tcl]
source [file join [file dirname [info script]] eco_finish.tcl]
