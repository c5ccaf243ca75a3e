# mfib_shard after the clock tree: leaf buffers, SRAM clock buffers, port budgets, timing repair

set block [ord::get_db_block]

source [file join [file dirname [info script]] .. common clock_nets.tcl]

# Leaf buffers beside their sinks
# The tree puts its leaf buffers on H-tree points, and those that fall on the
# SRAM row are pushed out of it, up to 85 um from their registers, which gave
# 88 ps of clock slew. Each leaf buffer more than 10 um from the centroid of
# its sinks is moved there and legalized.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $sinks])}]
    set y [expr {round($sum_y / [llength $sinks])}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 10.0]} {
        $driver setLocation $x $y
        incr moved
    }
}
detailed_placement
puts "cts_post.tcl: $moved leaf buffers moved to their sinks"

set drivers [ungated_drivers $block]

# SRAM clock buffers
# Each SRAM gets a buffer of its own at its clock pin, fed from the ungated
# net whose driver lies nearest. Joining the pin straight to a tree net put
# up to 50 um of wire on a leaf net and gave the SRAM pins 220 ps of slew.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $::macro_clock_pins {
    lassign [$pin getAvgXY] found x y
    lassign [nearest_driver $drivers $x $y] nearest best
    set sram [$pin getInst]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$sram getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts_post.tcl: [$sram getName] clocked from [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um away"
}
global_connect
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Timing repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
