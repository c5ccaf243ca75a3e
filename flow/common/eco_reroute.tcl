# Route of an ECO again, from its database saved before the route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 6_1_fill.sdc
set block [ord::get_db_block]
set ::eco_round 1
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set global_route_all [expr {[info exists ::env(ECO_GLOBAL_ROUTE_ALL)] && $::env(ECO_GLOBAL_ROUTE_ALL)}]
if {!$global_route_all} {
    error "eco_reroute.tcl: only a global route of every net can start from the saved database"
}
source [file join [file dirname [info script]] eco_route.tcl]
