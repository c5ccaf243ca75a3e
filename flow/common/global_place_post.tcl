# After global placement: scan chain, supplies of new cells, placement gate

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
source [file join [file dirname [info script]] check_placed.tcl]
