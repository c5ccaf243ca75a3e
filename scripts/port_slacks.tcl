# Setup and hold slack at every port, rise and fall, in ps
proc write_port_slacks {path} {
    set table [open $path w]
    puts $table "port\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
    set ports [lsort -unique [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
    foreach name $ports {
        set port [get_ports $name]
        set row [list $name]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                lappend row [format %.3f $slack]
            } else {
                lappend row INF
            }
        }
        puts $table [join $row \t]
    }
    close $table
}
