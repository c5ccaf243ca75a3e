# New and resized cells join the fence they stand in

# Resizing drops a cell from its fence, and repair buffers start in none, so
# without this the legaliser would move them out of the fences.
set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                $group addInst $inst
                incr joined
                break
            }
        }
    }
}
puts "join_regions.tcl: $joined cells joined a fence"
