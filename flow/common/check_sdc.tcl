# Reads the project's SDC in every mode and fails on a name that matches nothing

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)

set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        lappend ::unmatched "$::mode: $message"
    }
    ::sta::sta_warn_counted $id $message
}

foreach mode {flow func shift} {
    if {$mode eq "flow"} {
        unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
        set ::env(SIGNOFF_MODE) $mode
    }
    read_sdc $::env(FLOW_SDC)
}

foreach message $unmatched {
    puts "check_sdc.tcl: $message"
}
if {[llength $unmatched]} {
    exit 1
}
puts "check_sdc.tcl: every name in [file tail $::env(FLOW_SDC)] matches in modes flow, func and shift"
