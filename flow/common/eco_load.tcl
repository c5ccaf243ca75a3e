# Routed database of the source variant, against its extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE_VARIANT)/6_final.odb ../$::env(ECO_SOURCE_VARIANT)/6_final.sdc
set block [ord::get_db_block]

# Constraints as sign-off reads them
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed layout
# Extraction rewrites the wires that it reads and drops the router's patches,
# so it runs in a session of its own on the source database. One set of
# extraction rules serves both corners, and each corner reads it, since a
# single read left the fast corner's hold slack 6 ps off. The flow refuses an
# estimate under the extraction (EST-0104), so the nets that the repair makes
# are timed as eco_parasitics.tcl describes.
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Port budgets on the extraction
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, picked when the SDC is read. Read above, before any parasitics,
# it picked u_port1/g_entry[0].stored[12] in every round of the top, whose
# clock on the kit build's extraction came 7.4 ps before that of the
# register picked with the extraction: the repair read hold on the inputs
# 7 to 9 ps worse at FF than sign-off, and setup on them about 6 ps better
# at SS (run top_eco4). With ECO_PORT_BUDGETS_EXTRACTED = 1 the SDC is read
# again here, and the extraction after it, since OpenSTA times a load set
# after the parasitics wrongly until they are read again. Earlier rounds
# rebuild without it, as they ran.
if {[info exists ::env(ECO_PORT_BUDGETS_EXTRACTED)] && $::env(ECO_PORT_BUDGETS_EXTRACTED)} {
    array unset ::clock_arrival::chosen
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    foreach {key pin} [array get ::clock_arrival::chosen] {
        puts "eco_load: port budgets count from [lindex [split $key ,] 1]"
    }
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

# Incremental routing from here on
# The global router routes at the end only the nets that change after this
# point. A net made before it has no guide, and the detailed router leaves it
# open.
set ::eco_round 1
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set global_route_all [expr {[info exists ::env(ECO_GLOBAL_ROUTE_ALL)] && $::env(ECO_GLOBAL_ROUTE_ALL)}]
if {!$global_route_all} {
    global_route -start_incremental
}
