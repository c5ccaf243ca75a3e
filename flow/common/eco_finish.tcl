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

# Routing of the changed nets
# The incremental global route runs on one thread, and on the top's kit ECO
# (23,889 changed nets) it had not ended after 15 minutes, where a global
# route of every net takes about a minute. ECO_GLOBAL_ROUTE_ALL = 1 routes
# every net again.
if {$global_route_all} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# Full route from the guides
# On the top the router stopped with DRT-1231 on pins of unchanged flops
# beside changed cells, five times in two attempts, and each stop threw away
# the passes before it. With ECO_ROUTE_ALL = 1 every wire goes, and the
# router routes the whole block from the guides, which gives every pin new
# access; only the changed nets have new guides.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    set cleared 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "ECO: wires of all $cleared routed nets removed, the block is routed from its guides"
}
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

source [file join [file dirname [info script]] route_part.tcl]
route_part eco_finish.tcl -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
