# Parasitics of a final database, one SPEF a corner
read_db $::env(SPEF_ODB)

# The platform's rules hold a single process model, so every corner gets the
# same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

foreach spef $::env(SPEF_FILES) {
    write_spef $spef
}
