# Global and detailed route of the ECO, and fill

# Global route
# The incremental global route runs on one thread, and on the top's kit ECO
# (23,889 changed nets) it had not ended after 15 minutes. With
# ECO_GLOBAL_ROUTE_ALL = 1 every wire goes first and every net is routed
# again, in about a minute: routed around the unchanged nets' wires, the
# changed nets took detours that cost 85 ps in the kit ECO's first route.
if {$global_route_all} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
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
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
route_part eco_finish.tcl -output_drc $drc_report -verbose 1

# Markers left on kept wires
# A route that keeps the unchanged nets' wires can end with markers between
# those wires and the new ones that no later pass removes: the top's second
# round in run release1 kept 167 (shorts and cut spacing on M2 to V6, most
# with a new buffer's net) from its third pass to its 64th. The wires of
# every net named in a marker are removed and the route runs again, up to
# three times. The router gives the same wires from the same guides, so a
# retry that leaves the report as it was ends the loop: in run release2 the
# top's second round kept the same 167 markers through three retries of 40
# minutes each.
set previous ""
for {set ripup 1} {$ripup <= 3} {incr ripup} {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set markers [regexp -all {violation type:} $text]
    if {!$markers} {
        break
    }
    if {$text eq $previous} {
        puts "ECO: $markers markers, the same as before rip-up [expr {$ripup - 1}], no further rip-up"
        break
    }
    set previous $text
    set removed 0
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "ECO: $markers markers after the route, wires of $removed nets in them removed (rip-up $ripup)"
    if {!$removed} {
        break
    }
    route_part eco_finish.tcl -output_drc $drc_report -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
