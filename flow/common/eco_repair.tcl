# Repair against the read parasitics
# Buffer removal is skipped: the ECO keeps every cell of the routed database
# in its place, and only resizes or adds.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
