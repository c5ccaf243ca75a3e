# Hold buffers at the data pins that the hold repair left
# repair_timing -hold leaves an endpoint whose short paths share their gates
# with long ones (RSZ-0064): in run top_kit2 it left u_port1/beat_shards[13]
# at -3.8 ps at FF, whose short paths from req1_data run through the same
# XNOR tree as the long ones, and any buffer inside the tree cost other
# endpoints their setup margin. Here each endpoint within ECO_HOLD_MARGIN of
# hold gets buffers right at its data pin, so only its own paths slow down:
# one a pass, while its setup slack keeps ECO_SETUP_MARGIN plus the
# buffer's delay at the slow corner (ECO_HOLD_PIN_SETUP_COST, in ps). A pin
# that can't take another buffer is reported and left.
proc eco_hold_pins {{dry_run 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ECO_HOLD_PIN_CELL)]
    if {$master eq "NULL"} {
        error "eco_hold_pins: no cell $::env(ECO_HOLD_PIN_CELL)"
    }
    set hold_margin $::env(ECO_HOLD_MARGIN)
    set setup_floor [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_HOLD_PIN_SETUP_COST)}]
    set inserted 0
    set left {}
    for {set pass 1} {$pass <= $::env(ECO_HOLD_PIN_PASSES)} {incr pass} {
        set paths [find_timing_paths -path_delay min -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $hold_margin]
        # Path ends go stale at the next timing query, so they are read first.
        set ends {}
        foreach path $paths {
            lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        set left {}
        set this_pass 0
        foreach end $ends {
            lassign $end name hold
            set pin [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup < $setup_floor} {
                lappend left [format "%s hold %.1f ps, setup %.1f ps" $name $hold $setup]
                continue
            }
            set odb_inst [sta::sta_to_db_inst [$pin instance]]
            if {$odb_inst eq "NULL" || [[$odb_inst getMaster] isBlock]} {
                # A buffer at a shard's pin would sit on its edge; the
                # repair's own buffers serve those.
                lappend left [format "%s hold %.1f ps, a macro pin" $name $hold]
                continue
            }
            puts [format "eco_hold_pins: pass %d, %s hold %.1f ps, setup %.1f ps" $pass $name $hold $setup]
            if {$dry_run} {
                continue
            }
            lassign [$odb_inst getLocation] x y
            set buffer_name "holdpin_${pass}_$inserted"
            insert_buffer -buffer_cell $::env(ECO_HOLD_PIN_CELL) -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            incr inserted
            incr this_pass
        }
        if {!$this_pass} {
            break
        }
    }
    foreach line $left {
        puts "eco_hold_pins: left $line"
    }
    puts "eco_hold_pins: $inserted buffers inserted, [llength $left] endpoints left within the hold margin"
    return $inserted
}
