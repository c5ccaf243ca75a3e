# A hand-off SDC read back in a plain OpenSTA session, with only the view's
# netlist, Liberty and SPEF, and its port slacks against the writer's

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_LEVEL)
if {$::env(SDC_SPEF) ne ""} {
    read_spef $::env(SDC_SPEF)
}

# The file must stand alone, so it may source nothing.
rename source blocked_source
proc source {args} {
    error "sources [lindex $args end]"
}
puts "readback: reading $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "readback: FAIL, $message"
    exit 1
}
puts "readback: read"
rename source {}
rename blocked_source source

source [file dirname [info script]]/port_slacks.tcl
write_port_slacks $::env(SDC_FILE).readback
