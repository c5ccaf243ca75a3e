# Parasitics of the ECO's routed database, in a session of its own

read_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
