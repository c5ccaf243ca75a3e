# Resolved constraints of one sign-off mode at one corner, for the hand-off set

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(SDC_ODB)]} {
    read_db $::env(SDC_ODB)
} else {
    read_verilog $::env(SDC_NETLIST)
    link_design $::env(SDC_LEVEL)
}
if {$::env(SDC_SPEF) ne ""} {
    read_spef $::env(SDC_SPEF)
}
set_cmd_units -time ps -capacitance fF

# Mode constraints as sign-off reads them
# The SDC counts the port budgets from the register nearest the mean clock
# arrival of this corner, which needs the tree propagated while it is read.
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

# Plain SDC
# write_sdc gives each budget its reference pin and leaves out the helper
# procedures. The units line makes the ps and fF values explicit, and the
# date line is left out so that a file is the same in every run.
set written $::env(SDC_OUT).part
write_sdc -digits 4 $written
set handle [open $written]
set body [read $handle]
close $handle
regsub -line {^# [A-Z][a-z]{2} [A-Z][a-z]{2} +[0-9]+ [0-9:]+ [0-9]{4}\n} $body {} body
set handle [open $written w]
puts $handle "# $::env(SDC_LEVEL), mode $::env(SDC_MODE), corner $::env(SDC_CORNER)"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $body
close $handle

source [file dirname [info script]]/port_slacks.tcl
write_port_slacks $::env(SDC_OUT).slacks
file rename -force $written $::env(SDC_OUT)
