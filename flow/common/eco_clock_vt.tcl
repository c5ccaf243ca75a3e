# Clock pins over the slew limit, on the ECO's routed database
#
# Sign-off read 65.0 ps at TT (limit 60 ps) on two register clock pins of run
# top_eco1, both driven by the delay buffer clkpad_218 (BUFx4, LVT) of the
# clock tree's padding. The driver of every register clock pin whose slew at
# the slow corner exceeds ECO_CLOCK_SLEW_PS takes the SLVT flavour of its
# cell, which has the same footprint, so the routing stands. On top_eco1's
# parasitics that gave 59.3 ps at TT. The pins are judged on an extraction of
# the routed database, made in a session of its own as for the ECO's input.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_extract_routed.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}

# Drivers of the slow clock pins
set drivers [dict create]
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} {
        continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    puts [format "eco_clock_vt.tcl: %s %.1f ps, driven by %s" [get_full_name $pin] $slew [get_full_name $driver]]
    dict set drivers [[[$inst findITerm CLK] getNet] getName] $driver
}
puts "eco_clock_vt.tcl: $checked register clock pins read"

# SLVT drivers
source [file join [file dirname [info script]] eco_slvt.tcl]
set swapped 0
foreach driver [dict values $drivers] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    incr swapped [swap_to_slvt $inst eco_clock_vt.tcl]
}
puts "eco_clock_vt.tcl: $swapped clock drivers swapped to SLVT"

if {[info exists ::env(ECO_PORT_SKEW_PS)]} {
    source [file join [file dirname [info script]] eco_port_skew.tcl]
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
