# Fences of the west strip and the spine

set block [ord::get_db_block]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]

# Exclusive fence of the given instances. The global placer reads a fence
# through its group, and the legaliser through the region.
proc fence {block name boxes insts} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $region addInst $inst
        $group addInst $inst
    }
    return $region
}

# Port logic
# Each group of pins on the west edge gets a pocket of the strip, 5 um longer
# than the group at both ends. A fence of its own for each pocket holds the
# registers that take the group's inputs or drive its outputs, and the gates
# between them and the pins (accept and ready), so that each register stays
# with its own pins.
set west_pins {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] ne "SIGNAL" || ![llength $bpins]} {
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        lappend west_pins [list [$box yMin] $bterm]
    }
}
set west_pins [lsort -integer -index 0 $west_pins]
set margin [ord::microns_to_dbu 5.0]
set groups [list [list [lindex $west_pins 0]]]
foreach pin [lrange $west_pins 1 end] {
    if {[lindex $pin 0] - [lindex $groups end end 0] > 2 * $margin} {
        lappend groups [list $pin]
    } else {
        lset groups end [concat [lindex $groups end] [list $pin]]
    }
}

set strip_east [expr {[$die xMin] + [ord::microns_to_dbu $::env(TOP_STRIP)] - $halo}]
set port_logic {}
set pocket 0
foreach group $groups {
    set inputs {}
    set outputs {}
    foreach pin $group {
        set bterm [lindex $pin 1]
        set port [get_ports [$bterm getName]]
        if {[$bterm getName] eq "clk"} {
            continue
        } elseif {[$bterm getIoType] eq "INPUT"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set cells [concat [get_fanout -from $inputs -only_cells -flat] \
        [get_cells -of_objects [get_fanin -to $outputs -startpoints_only -flat]]]
    foreach cell [get_fanin -to $outputs -only_cells -flat -levels 3] {
        if {![regexp {^(ICG|DFF|SDF)} [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    set insts {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![dict exists $port_logic [$inst getName]]} {
            dict set port_logic [$inst getName] $inst
            lappend insts $inst
        }
    }
    set box [list [$die xMin] [expr {[lindex $group 0 0] - $margin}] $strip_east [expr {[lindex $group end 0] + $margin}]]
    fence $block west_strip_$pocket [list $box] $insts
    puts "regions.tcl: [llength $insts] port cells in pocket $pocket of the west strip"
    incr pocket
}

# Spine
# The holding buffers, hash units and the credit and grant logic form the loop
# of the issue cycle, which must close in 900 ps, so they stay together at
# mid-height in a fence sized for 45% utilization. Each shard's result store
# takes a fence at the south end of the shard's row, where the result pins
# are, shared with the store of the other shard in the row and sized for 35%.
# A row whose result pins lie inside the middle fence gets its stores' fence
# just north of it. Each pipe's release logic joins the fence nearest to the
# pipe's pins, where its buses enter the spine. Left to itself in run
# top_place7, the placer pulled the release registers towards the output
# registers in the strip, and the stores' paths to them ran 77 ps over.
set spine_west [$die xMin]
set spine_east [$die xMax]
set row_south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_shard" && [regexp {^u_shard(\d+)$} [$inst getName] -> index]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set spine_west [expr {max($spine_west, [$box xMax] + $halo)}]
        } else {
            set spine_east [expr {min($spine_east, [$box xMin] - $halo)}]
        }
        dict set row_south $index [$box yMin]
    }
}
set spine_width [expr {$spine_east - $spine_west}]

set middle_insts {}
set middle_area 0
set release_insts [dict create]
set row_insts [dict create]
set row_area [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $port_logic $name]} {
        continue
    }
    if {[regexp {^u_(port|hash|request_xbar|config)} $name]} {
        lappend middle_insts $inst
        set middle_area [expr {$middle_area + [[$inst getMaster] getArea]}]
    } elseif {[regexp {^u_rob(\d+)/} $name -> pipe]} {
        dict lappend release_insts $pipe $inst
    } elseif {[regexp {^u_store(\d+)/} $name -> index]} {
        set south [dict get $row_south $index]
        dict lappend row_insts $south $inst
        dict incr row_area $south [[$inst getMaster] getArea]
    }
}
set middle_height [expr {round($middle_area / 0.45 / $spine_width)}]
set middle_south [expr {([$die yMin] + [$die yMax] - $middle_height) / 2}]
set middle_north [expr {$middle_south + $middle_height}]
set fences [list [fence $block spine_middle [list [list $spine_west $middle_south $spine_east $middle_north]] $middle_insts]]
puts [format "regions.tcl: %d cells in %.1f um at mid-spine" [llength $middle_insts] [ord::dbu_to_microns $middle_height]]

foreach row [lsort -integer [dict keys $row_insts]] {
    set insts [dict get $row_insts $row]
    set height [expr {round([dict get $row_area $row] / 0.35 / $spine_width)}]
    set south $row
    if {$south >= $middle_south && $south < $middle_north} {
        set south $middle_north
    }
    lappend fences [fence $block spine_stores_$row [list [list $spine_west $south $spine_east [expr {$south + $height}]]] $insts]
    puts [format "regions.tcl: %d store cells in %.1f um from %.1f um" [llength $insts] \
        [ord::dbu_to_microns $height] [ord::dbu_to_microns $south]]
}

# Release logic by pipe
dict for {pipe insts} $release_insts {
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match "res${pipe}_*" [$bterm getName]]} {
            lappend ys [[lindex [$bterm getBPins] 0] getBBox]
        }
    }
    set ys [lmap box $ys {expr {([$box yMin] + [$box yMax]) / 2}}]
    set pins_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest ""
    foreach region $fences {
        set box [lindex [$region getBoundaries] 0]
        set distance [expr {max(0, [$box yMin] - $pins_y, $pins_y - [$box yMax])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $region
            set best $distance
        }
    }
    set group [lindex [$nearest getGroups] 0]
    foreach inst $insts {
        $nearest addInst $inst
        $group addInst $inst
    }
    puts [format "regions.tcl: %d release cells of pipe %s in %s, %.1f um from its pins" [llength $insts] $pipe \
        [$nearest getName] [ord::dbu_to_microns $best]]
}
