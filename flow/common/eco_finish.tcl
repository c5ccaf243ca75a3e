# Legalize with the unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_signature $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Changed cells
# Each cell that is new, resized or moved goes to the report, a start cell
# with its master and place before and after.
set report [open $::env(REPORTS_DIR)/5_4_eco_cells.txt w]
set changes [dict create added 0 resized 0 moved 0]
set moved_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_signature $inst]
    if {![dict exists $cells_before $name]} {
        dict incr changes added
        puts $report "added $name $now"
    } elseif {[dict get $cells_before $name] ne $now} {
        set was [dict get $cells_before $name]
        if {[lindex $was 0] ne [lindex $now 0]} {
            dict incr changes resized
        }
        if {[lrange $was 1 end] ne [lrange $now 1 end]} {
            dict incr changes moved
        }
        puts $report "changed $name $was -> $now"
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set moved_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        puts $report "removed $name [dict get $cells_before $name]"
    }
}
close $report

# Wires of the changed nets
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $moved_nets $name] && [dict exists $nets_before $name]
        && [dict get $nets_before $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: [dict get $changes added] cells added, [dict get $changes resized] resized,\
    [dict get $changes moved] moved; $rerouted nets to route again"

source [file join [file dirname [info script]] eco_route.tcl]
