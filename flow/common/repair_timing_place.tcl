# Setup repair on placement parasitics, legalized by the detailed placement

# Repair runs to 25 ps of slack here, because the clock tree and the routes
# take some of it back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
report_tns
report_wns
