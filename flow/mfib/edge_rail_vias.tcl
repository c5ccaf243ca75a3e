# Vias of the rails on the core's edges

# The core is the die, so the rails of the bottom and top rows lie half
# outside it, and pdngen leaves them without vias (PSM-0069 on VSS, with every
# cell of row 0 unconnected). Each such rail gets the vias of the rail of the
# same net two rows inward, moved onto it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set added 0

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set rail_vias [dict create]
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            lassign [$box getViaXY] x y
            dict lappend rail_vias $y [list $box $x]
        }
        foreach {edge inward} [list [$core yMin] [expr {[$core yMin] + $pitch}] \
                [$core yMax] [expr {[$core yMax] - $pitch}]] {
            if {[dict exists $rail_vias $edge] || ![dict exists $rail_vias $inward]} {
                continue
            }
            foreach item [dict get $rail_vias $inward] {
                lassign $item box x
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                odb::dbSBox_create $swire $via $x $edge [$box getWireShapeType]
                incr added
            }
        }
    }
}
puts "edge_rail_vias.tcl: $added vias added on the edge rails"
