# Detailed route continued from the saved routing

# The router keeps the wires that it finds and starts again from its first
# pass, so a route too long for one session is run in parts. Each part
# writes 5_2_route.odb, and the part that leaves no marker repairs antennas
# as the flow's own stage does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args -droute_end_iter $::env(RESUME_ITERATIONS)
set markers [detailed_route_num_drvs]
puts "route_resume.tcl: $markers markers after $::env(RESUME_ITERATIONS) passes"

# Antennas
if {$markers == 0} {
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$markers == 0} {
    set done [open $::env(RESULTS_DIR)/5_2_route.done w]
    puts $done "routed without markers, antennas repaired"
    close $done
}
