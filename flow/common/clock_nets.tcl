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

# Drivers of ungated leaf nets, as {net x y}
proc ungated_drivers {block} {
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
        error "the clock tree has no ungated buffer"
    }
    return $drivers
}

proc nearest_driver {drivers x y} {
    set nearest {}
    foreach driver $drivers {
        lassign $driver net driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 1]} {
            set nearest [list $net $distance]
        }
    }
    return $nearest
}
