# Repair after legalisation, which moves repair buffers off the shards

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Resized and new cells join their fences again before they are legalised.
source [file join [file dirname [info script]] join_regions.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
