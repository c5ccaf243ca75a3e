# Buffers half-way along the wires that the slew repair leaves
# repair_design buffers a net whose driver is too weak, but left the long
# two-pin nets of the kit top's repair chains, whose pins read over the
# limit at the far end of a resistive wire: in run top_kit3,
# u_port2/_1270_/A read 330 ps at SS from an SLVT BUFx3 118 um away, where
# the Vt stage can do no more. Every input pin slower than ECO_VT_SLEW_PS at
# the slow corner gets a buffer of ECO_SLEW_PIN_CELL half-way between its
# driver and itself, which halves each wire's length. A pin on a net of
# several loads keeps its net's other loads on the driver's side.
proc eco_slew_pins {} {
    set block [ord::get_db_block]
    if {[[ord::get_db] findMaster $::env(ECO_SLEW_PIN_CELL)] eq "NULL"} {
        error "eco_slew_pins: no cell $::env(ECO_SLEW_PIN_CELL)"
    }
    set_max_transition $::env(ECO_VT_SLEW_PS) [current_design]
    set listing $::env(REPORTS_DIR)/5_4_eco_slew_pins.rpt
    report_check_types -max_slew -violators > $listing
    set_max_transition 1e6 [current_design]
    set report [open $listing]
    set loads {}
    foreach line [split [read $report] \n] {
        if {[string match "*(VIOLATED)" $line]} {
            lappend loads [list [lindex $line 0] [lindex $line 2]]
        }
    }
    close $report
    set inserted 0
    foreach entry $loads {
        lassign $entry name slew
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            puts "eco_slew_pins: $name $slew ps is a driver pin, left"
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} {
            puts "eco_slew_pins: $name $slew ps has no driving pin (a port), left"
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] xa ya
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] xb yb
        set x [ord::dbu_to_microns [expr {($xa + $xb) / 2}]]
        set y [ord::dbu_to_microns [expr {($ya + $yb) / 2}]]
        set buffer_name "slewpin_$inserted"
        insert_buffer -buffer_cell $::env(ECO_SLEW_PIN_CELL) -load_pins [list $pin] \
            -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts [format "eco_slew_pins: %s %s ps, driven by %s: %s at (%.1f, %.1f)" \
            $name $slew [get_full_name $driver] $buffer_name $x $y]
        incr inserted
    }
    puts "eco_slew_pins: $inserted buffers inserted"
    return $inserted
}
