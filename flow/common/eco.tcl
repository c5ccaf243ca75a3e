# Timing ECO on the routed database, against its extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE_VARIANT)/6_final.odb ../$::env(ECO_SOURCE_VARIANT)/6_final.sdc
set block [ord::get_db_block]

# Constraints as sign-off reads them
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed layout
# One set of extraction rules serves both corners, and each corner reads it,
# since a single read left the fast corner's hold slack 6 ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Layout before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_signature {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_signature $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_signature $net]
    }
}

# Repair
set ::eco_round 1
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Legalize with the unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of the changed nets
set changed_cells 0
set moved_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set moved_nets [$net getName] 1
        }
    }
}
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
puts "eco.tcl: $changed_cells cells new, resized or moved, $rerouted nets to route again"

# Routing of the changed nets
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
