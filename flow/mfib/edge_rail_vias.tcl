# Vias of the rails on the core's edges

# The core is the die, so the rails of the bottom and top rows lie half
# outside it, and pdngen leaves them without vias (PSM-0069 on VSS, with every
# cell of row 0 unconnected). Each such rail gets the via stacks of the rail
# of the same net two rows inward, moved onto it. A stack is left out where
# the strap that it lands on stops short of the edge, as the straps do at the
# scan pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set added 0
set skipped 0

proc via_top_layer {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [list $via [$via getTopLayer]]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set rail_vias [dict create]
        set straps {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                dict lappend rail_vias $y $box
            } else {
                lappend straps $box
            }
        }

        foreach {edge inward} [list [$core yMin] [expr {[$core yMin] + $pitch}] \
                [$core yMax] [expr {[$core yMax] - $pitch}]] {
            if {[dict exists $rail_vias $edge] || ![dict exists $rail_vias $inward]} {
                continue
            }

            # Stacks by x, each with its highest layer
            set stacks [dict create]
            foreach box [dict get $rail_vias $inward] {
                lassign [$box getViaXY] x y
                dict lappend stacks $x $box
            }
            dict for {x boxes} $stacks {
                set top_level 0
                set top_layer NULL
                foreach box $boxes {
                    lassign [via_top_layer $box] via layer
                    if {[$layer getRoutingLevel] > $top_level} {
                        set top_level [$layer getRoutingLevel]
                        set top_layer $layer
                    }
                }
                set landed 0
                foreach strap $straps {
                    if {[$strap getTechLayer] eq $top_layer
                            && [$strap xMin] <= $x && [$strap xMax] >= $x
                            && [$strap yMin] <= $edge && [$strap yMax] >= $edge} {
                        set landed 1
                        break
                    }
                }
                if {!$landed} {
                    incr skipped
                    continue
                }
                foreach box $boxes {
                    lassign [via_top_layer $box] via layer
                    odb::dbSBox_create $swire $via $x $edge [$box getWireShapeType]
                    incr added
                }
            }
        }
    }
}
puts "edge_rail_vias.tcl: $added vias added on the edge rails, $skipped stacks left out"
