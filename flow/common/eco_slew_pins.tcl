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

# Drivers of slow pins across a shard
# A buffer half-way can't stand over a shard, and repair_design put another
# small buffer beside the driver, whose new net its estimate timed as met:
# in run release1, wire34292/A read 741 ps at SS at the end of a 139 um
# crossing of a shard row from a BUFx2 (55.7 fF routed), and 885 ps after
# the fifth round had added a second BUFx2 beside the first. Before the
# repair, each buffer that drives an input pin slower than ECO_VT_SLEW_PS on
# the extraction, across a block that the line between them meets, takes
# ECO_SLEW_DRIVER_CELL in its flavour (ECO_SLEW_DRIVERS = 1).
proc line_meets_block {block xa ya xb yb} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set step 1} {$step < 16} {incr step} {
            set x [expr {$xa + ($xb - $xa) * $step / 16}]
            set y [expr {$ya + ($yb - $ya) * $step / 16}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc eco_slew_drivers {} {
    set block [ord::get_db_block]
    set_max_transition $::env(ECO_VT_SLEW_PS) [current_design]
    set listing $::env(REPORTS_DIR)/5_4_eco_slew_drivers.rpt
    report_check_types -max_slew -violators > $listing
    set_max_transition 1e6 [current_design]
    set report [open $listing]
    set resized [dict create]
    foreach line [split [read $report] \n] {
        if {![string match "*(VIOLATED)" $line]} {
            continue
        }
        set name [lindex $line 0]
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} {
            continue
        }
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set old [[$driver_inst getMaster] getName]
        if {[dict exists $resized [$driver_inst getName]] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(SL|L|R)$} $old -> flavour]} {
            continue
        }
        lassign [$driver_inst getLocation] xa ya
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] xb yb
        if {![line_meets_block $block $xa $ya $xb $yb]} {
            continue
        }
        set new "[lindex [split $::env(ECO_SLEW_DRIVER_CELL) _] 0]_ASAP7_75t_$flavour"
        set master [[ord::get_db] findMaster $new]
        if {$master eq "NULL" || $new eq $old} {
            continue
        }
        $driver_inst swapMaster $master
        dict set resized [$driver_inst getName] 1
        puts [format "eco_slew_drivers: %s %s ps across a block, driven by %s: %s -> %s" \
            $name [lindex $line 2] [$driver_inst getName] $old $new]
    }
    close $report
    puts "eco_slew_drivers: [dict size $resized] drivers resized"
    return [dict size $resized]
}
