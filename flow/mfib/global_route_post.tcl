# mfib after global routing

# Setup repair on the final incremental route
# The stage legalizes the hold buffers after its repair and reroutes every
# net whose cell moved, and nothing times those routes before its report. In
# run top_route5 a one-row move of one inverter gave its 170 um net a detour
# of 118 um on M2 and M3, and took the worst slack from +0.015 to -200.7 ps.
# The stage's report runs before this step, so the step reports its own.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
