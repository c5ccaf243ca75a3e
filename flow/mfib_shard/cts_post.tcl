# mfib_shard after the clock tree: leaf buffers, SRAM clock buffers, port budgets, timing repair

set block [ord::get_db_block]

# Ungated clock nets
# A net qualifies when tree buffers alone lie between it and the clock port,
# with no clock gate on the way.
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 1
}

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

set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![ungated $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend drivers [list $net $x $y]
        }
    }
}
if {![llength $drivers]} {
    error "cts_post.tcl: the clock tree has no ungated buffer"
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own at its clock pin, fed from the ungated
# net whose driver lies nearest. Joining the pin straight to a tree net put
# up to 50 um of wire on a leaf net and gave the SRAM pins 220 ps of slew.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set nearest NULL
    set best 0
    foreach driver $drivers {
        lassign $driver net driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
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
