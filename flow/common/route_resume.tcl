# Detailed route continued from the saved routing

# The router starts from the wires that it finds, but its first pass
# reroutes enough that a clean shard came out of it with 146 markers, so each
# part repeats about one pass of work. Each part writes 5_2_route.odb, and
# the part that leaves no marker repairs antennas as the flow's stage does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

source [file join [file dirname [info script]] route_part.tcl]

# A route that the last part or the stage left without markers (an empty
# marker report) goes straight to the antennas, since a further pass would
# reroute it.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
if {[file exists $drc_report] && [file size $drc_report] == 0} {
    set markers 0
    puts "route_resume.tcl: no markers in $drc_report"
} else {
    route_part route_resume.tcl {*}$route_args -droute_end_iter $::env(RESUME_ITERATIONS)
    set markers [detailed_route_num_drvs]
    puts "route_resume.tcl: $markers markers after pass $::env(RESUME_ITERATIONS)"
}

# Antennas
if {$markers == 0} {
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        route_part route_resume.tcl {*}$route_args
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
