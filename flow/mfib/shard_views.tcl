# Abstract views of the hardened shard for the top, one corner a session
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SHARD_ODB)
read_sdc $::env(SHARD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the stage the database has reached
set spef [file rootname $::env(SHARD_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(SHARD_ODB)]]} {
    set_propagated_clock [all_clocks]
}

# The top's own tree gives the clock's source latency, so the model leaves it out.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mfib_shard_$::env(VIEW_CORNER) \
    $::env(VIEW_DIR)/mfib_shard_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mfib_shard.lef
}
