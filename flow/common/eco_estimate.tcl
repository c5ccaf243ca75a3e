# Placement estimate of the ECO's database, in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_estimate.odb ../$::env(ECO_SOURCE_VARIANT)/6_final.sdc
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_4_eco_estimate.spef
