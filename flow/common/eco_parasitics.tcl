# Parasitics of the nets that the ECO makes or reconnects
# OpenSTA times a net without wire once the extraction is read (EST-0027),
# and drops all parasitics at each read_spef, so the changed nets get the
# placement estimate of a session of their own, spliced into the extraction.
set eco_estimated_nets {}
set eco_common_dir [file dirname [file normalize [info script]]]

proc eco_read_parasitics {} {
    set block [ord::get_db_block]
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_signature $net]} {
            lappend changed $name
        }
    }
    set changed [lsort $changed]
    if {$changed eq $::eco_estimated_nets} {
        puts "eco_parasitics: no net changed since the last read"
        return
    }
    set ::eco_estimated_nets $changed

    set results $::env(RESULTS_DIR)
    set listing [open $results/5_4_eco_changed_nets.txt w]
    puts $listing [join $changed \n]
    close $listing
    write_db $results/5_4_eco_estimate.odb
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        [file join $::eco_common_dir eco_estimate.tcl] >@ stdout 2>@ stderr
    set corner [lindex $::env(CORNERS) 0]
    exec python3 [file join $::eco_common_dir .. .. scripts spef_replace.py] \
        --extracted $results/5_4_eco_input.spef \
        --estimate $results/5_4_eco_estimate_$corner.spef \
        --nets $results/5_4_eco_changed_nets.txt \
        --out $results/5_4_eco_spliced.spef >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $results/5_4_eco_spliced.spef
    }
    puts "eco_parasitics: [llength $changed] changed nets timed on the placement estimate"
    report_worst_slack -max
    report_worst_slack -min
}
