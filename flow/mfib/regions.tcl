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
# The registers that take a request input or drive a port, and the gates
# between the inputs and those registers (accept and ready), stay in the west
# strip, in a pocket at each group of pins with 5 um to spare at either end.
set port_inputs [get_ports {rst_n req*_valid req*_data[*]}]
set port_outputs [get_ports {req*_ready res*_valid res*_data[*]}]
set port_logic {}
foreach cell [concat [get_fanout -from $port_inputs -only_cells -flat] \
        [get_cells -of_objects [get_fanin -to $port_outputs -startpoints_only -flat]]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
        dict set port_logic [$inst getName] $inst
    }
}

set pin_heights {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] ne "SIGNAL" || ![llength $bpins]} {
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        lappend pin_heights [$box yMin]
    }
}
set pin_heights [lsort -integer $pin_heights]
set margin [ord::microns_to_dbu 5.0]
set pockets [list [list [lindex $pin_heights 0] [lindex $pin_heights 0]]]
foreach y [lrange $pin_heights 1 end] {
    if {$y - [lindex $pockets end 1] > 2 * $margin} {
        lappend pockets [list $y $y]
    } else {
        lset pockets end 1 $y
    }
}
set strip_east [expr {[$die xMin] + [ord::microns_to_dbu $::env(TOP_STRIP)] - $halo}]
set pocket_boxes [lmap pocket $pockets {
    list [$die xMin] [expr {[lindex $pocket 0] - $margin}] $strip_east [expr {[lindex $pocket 1] + $margin}]
}]
fence $block west_strip $pocket_boxes [dict values $port_logic]
puts "regions.tcl: [dict size $port_logic] port cells in [llength $pockets] pockets of the west strip"

# Spine
# The spine is cut into three fences. The holding buffers, hash units and the
# credit and grant logic form the loop of the issue cycle, which must close in
# 900 ps, so they stay together at mid-height with the result crossbar, in a
# fence sized for 45% utilization. The reorder buffers of pipes 0 and 1 take
# the spine south of it and those of pipes 2 and 3 the spine north of it, so
# that each stays near its pipe's channel and none spreads into the strip.
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_shard"} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set spine_west [expr {max($spine_west, [$box xMax] + $halo)}]
        } else {
            set spine_east [expr {min($spine_east, [$box xMin] - $halo)}]
        }
    }
}

set middle_insts {}
set south_insts {}
set north_insts {}
set middle_area 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $port_logic $name]} {
        continue
    }
    if {[regexp {^u_(port|hash|request_xbar|config|result_xbar)} $name]} {
        lappend middle_insts $inst
        set middle_area [expr {$middle_area + [[$inst getMaster] getArea]}]
    } elseif {[regexp {^u_rob[01]} $name]} {
        lappend south_insts $inst
    } elseif {[regexp {^u_rob[23]} $name]} {
        lappend north_insts $inst
    }
}
set middle_height [expr {round($middle_area / 0.45 / ($spine_east - $spine_west))}]
set middle_south [expr {([$die yMin] + [$die yMax] - $middle_height) / 2}]
set middle_north [expr {$middle_south + $middle_height}]
fence $block spine_middle [list [list $spine_west $middle_south $spine_east $middle_north]] $middle_insts
fence $block spine_south [list [list $spine_west [$die yMin] $spine_east $middle_south]] $south_insts
fence $block spine_north [list [list $spine_west $middle_north $spine_east [$die yMax]]] $north_insts
puts [format "regions.tcl: %d cells in %.1f um at mid-spine, %d south and %d north of them" \
    [llength $middle_insts] [ord::dbu_to_microns $middle_height] [llength $south_insts] [llength $north_insts]]
