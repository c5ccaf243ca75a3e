# Repair against the read parasitics
# Buffer removal is skipped: the ECO keeps every cell of the routed database
# in its place, and only resizes or adds.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
# ECO_SETUP_MOVES = size keeps the setup repair to moves that make no new net
# (sizing, Vt and pin swaps), whose timing the extraction still gives.
set setup_moves [expr {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) eq "size" ? {-skip_buffering -skip_gate_cloning} : {}}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal {*}$setup_moves -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
