# Clock drivers that their flavour can't speed up enough
#
# eco_clock_vt.tcl gives the driver of a slow register clock pin the SLVT
# flavour after the route. A driver that is SLVT already and still drives a
# register clock pin slower than ECO_CLOCK_SLEW_PS at the slow corner is
# resized here, before the repair, to the next larger buffer of its flavour,
# so that the repair times the registers on their new clock. In run
# top_kit2, clkpad_398 (BUFx4, SLVT, 11 registers) left the clock pin of
# u_reset/g_shard[5].u_shard/rst_n_out at 63.0 ps at TT (limit 60 ps).
# Sizes in steps of about half again: BUFx5 gains too little on a pin that
# reads 63 ps at TT.
set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12}
set larger [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} {
        continue
    }
    set driver_pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set old [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $old -> size]} {
        puts [format "eco_clock_drivers: %s %.1f ps, driven by %s (%s), left to the Vt stage" \
            [get_full_name $pin] $slew [$driver getName] $old]
        continue
    }
    set index [lsearch -exact $clock_sizes $size]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
        puts [format "eco_clock_drivers: %s %.1f ps, driven by %s (%s), no larger size" \
            [get_full_name $pin] $slew [$driver getName] $old]
        continue
    }
    set new "[lindex $clock_sizes [expr {$index + 1}]]_ASAP7_75t_SL"
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $new]} {
            error "eco_clock_drivers: $new, the next size of $old, is not to be used"
        }
    }
    puts [format "eco_clock_drivers: %s %.1f ps, driven by %s (%s)" [get_full_name $pin] $slew [$driver getName] $old]
    dict set larger [$driver getName] [list $driver $new]
}
foreach {name entry} $larger {
    lassign $entry driver new
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
        error "eco_clock_drivers: no cell $new"
    }
    puts "eco_clock_drivers: $name [[$driver getMaster] getName] -> $new"
    $driver swapMaster $master
}
puts "eco_clock_drivers: [dict size $larger] clock drivers resized"
report_worst_slack -max
report_worst_slack -min
