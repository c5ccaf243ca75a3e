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
# The spine is cut into three fences. The holding buffers, hash units and the
# credit and grant logic form the loop of the issue cycle, which must close in
# 900 ps, so they stay together at mid-height with the result crossbar, in a
# fence sized for 45% utilization. The reorder buffers of pipes 0 and 1 take
# the spine south of it and those of pipes 2 and 3 the spine north of it, so
# that each stays near its pipe's channel and none spreads into the strip.
# Left to themselves they packed at 61% against the middle fence, where the
# global route overflowed, so their fences are sized for 30%.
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
set south_area 0
set north_area 0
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
        set south_area [expr {$south_area + [[$inst getMaster] getArea]}]
    } elseif {[regexp {^u_rob[23]} $name]} {
        lappend north_insts $inst
        set north_area [expr {$north_area + [[$inst getMaster] getArea]}]
    }
}
set middle_height [expr {round($middle_area / 0.45 / ($spine_east - $spine_west))}]
set middle_south [expr {([$die yMin] + [$die yMax] - $middle_height) / 2}]
set middle_north [expr {$middle_south + $middle_height}]
fence $block spine_middle [list [list $spine_west $middle_south $spine_east $middle_north]] $middle_insts
set south_height [expr {round($south_area / 0.30 / ($spine_east - $spine_west))}]
set north_height [expr {round($north_area / 0.30 / ($spine_east - $spine_west))}]
fence $block spine_south [list [list $spine_west [expr {$middle_south - $south_height}] $spine_east $middle_south]] $south_insts
fence $block spine_north [list [list $spine_west $middle_north $spine_east [expr {$middle_north + $north_height}]]] $north_insts
puts [format "regions.tcl: %d cells in %.1f um at mid-spine, %d in %.1f um south and %d in %.1f um north of them" \
    [llength $middle_insts] [ord::dbu_to_microns $middle_height] [llength $south_insts] [ord::dbu_to_microns $south_height] \
    [llength $north_insts] [ord::dbu_to_microns $north_height]]
