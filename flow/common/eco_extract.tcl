# Parasitics of the source variant's routed database, in a session of its own

read_db $::env(RESULTS_DIR)/../$::env(ECO_SOURCE_VARIANT)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
