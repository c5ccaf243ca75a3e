# After the clock tree: SRAM clock pins, port budgets, timing repair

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

set sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $net $x $y]
        }
    }
}
if {![llength $sinks]} {
    error "cts_post.tcl: the clock tree has no ungated sink"
}

# SRAM clock pins on the net of the nearest ungated sink
# In most way slices that sink is the slice's own clock gate. Ungated flops
# sit only near the queue, and hanging the western SRAMs there cost 400 ps.
foreach pin $::sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set nearest NULL
    set best 0
    foreach sink $sinks {
        lassign $sink net sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    $pin connect $nearest
    puts "cts_post.tcl: [[$pin getInst] getName] on [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um from the nearest ungated sink"
}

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
