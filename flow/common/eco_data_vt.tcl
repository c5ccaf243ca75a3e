# Last setup and slew misses by Vt swaps on the ECO's routed database
#
# Each ECO round routes the top again from its guides, which moved its worst
# setup slack by about 12 ps against the repair's own figure (run top_eco4).
# A Vt swap keeps the cell's footprint and pins, so the routing and its
# extraction stand, and the timing here is what sign-off reads. The driver
# of every pin whose slew at the slow corner exceeds ECO_VT_SLEW_PS, and the
# slowest cells of each path within the setup margin, take the SLVT flavour
# of their cell. Hold is judged by sign-off on the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_extract_routed.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
report_worst_slack -max
report_worst_slack -min

# Drivers of slow pins
# A tighter limit in this session lists the pins close to the Liberty's.
set_max_transition $::env(ECO_VT_SLEW_PS) [current_design]
set listing $::env(REPORTS_DIR)/5_6_data_vt_slew.rpt
report_check_types -max_slew -violators > $listing
set report [open $listing]
set drivers [dict create]
foreach line [split [read $report] \n] {
    if {![string match "*(VIOLATED)" $line]} {
        continue
    }
    set pin [get_pins [lindex $line 0]]
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    }
    puts [format "eco_data_vt.tcl: %s %s ps, driven by %s" [lindex $line 0] [lindex $line 2] [get_full_name $driver]]
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] [sta::sta_to_db_inst $cell]
}
close $report

# Setup paths within the margin
# The resizer's Vt move crashed on this database in the global router's
# callback, and reading pin properties along a path crashed the session, so
# the paths are read from report_checks. On the worst path to each endpoint
# within the margin, the data stages not yet SLVT are taken longest first
# until a fifth of their delay, about what the SLVT flavour saves at SS,
# covers the endpoint's shortfall.
proc exact_cell {name} {
    return [get_cells [string map {[ \\[ ] \\] * \\*} $name]]
}

proc exact_pin {name} {
    return [get_pins [string map {[ \\[ ] \\] * \\*} $name]]
}

# The data stages of each path in a report_checks listing: a list of
# {startpoint slack stages}, each stage {delay cell master pin}.
proc read_paths {listing} {
    set report [open $listing]
    set paths {}
    set stages {}
    set start ""
    set in_data 0
    foreach line [split [read $report] \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set stages {}
            set in_data [string match "*(input port*" $line]
        } elseif {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+) \((\S+)\)$} $line -> delay cell pin master]} {
            if {$cell eq $start} {
                set in_data 1
            } elseif {$in_data} {
                lappend stages [list $delay $cell $master $cell/$pin]
            }
        } elseif {[string match "*data arrival time*" $line] && $in_data} {
            set stages [lrange $stages 0 end-1]
            set in_data 0
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            lappend paths [list $start $slack $stages]
        }
    }
    close $report
    return $paths
}

# Cells of the paths in a listing that fall short of a margin, added to the
# dict named by drivers_var; returns the number of paths read.
proc take_setup_paths {listing margin drivers_var} {
    upvar 1 $drivers_var drivers
    set endpoints 0
    foreach path [read_paths $listing] {
        lassign $path start slack stages
        incr endpoints
        set shortfall [expr {$margin - $slack}]
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            lassign $stage delay cell master pin
            if {$shortfall <= 0} {
                break
            }
            if {[string match *_SL $master] || [dict exists $drivers $cell]} {
                continue
            }
            # The faster flavour costs the short paths through the cell up
            # to a fifth of its delay (run release1: a setup pass's Vt swap
            # left u_port0/beat_shards[28] 8.6 ps short of hold).
            set hold [get_property [exact_pin $pin] slack_min]
            if {$hold ne "INF" && $hold < $::env(ECO_HOLD_MARGIN) + 0.2 * $delay} {
                continue
            }
            dict set drivers $cell [sta::sta_to_db_inst [exact_cell $cell]]
            set shortfall [expr {$shortfall - 0.2 * $delay}]
        }
        puts [format "eco_data_vt.tcl: path from %s, %.1f ps, %d data stages" $start $slack [llength $stages]]
    }
    return $endpoints
}

set margin $::env(ECO_SETUP_MARGIN)
set listing $::env(REPORTS_DIR)/5_6_data_vt_setup.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin > $listing
set endpoints [take_setup_paths $listing $margin drivers]
if {!$endpoints && [get_property [lindex [find_timing_paths -path_delay max] 0] slack] < $margin} {
    error "eco_data_vt.tcl: no path read from $listing"
}
puts "eco_data_vt.tcl: $endpoints endpoints within $margin ps of setup"

# Paths into the shards, at a wider margin
# The shard's timing view and flat timing of both levels differ by up to
# 8.2 ps on the paths into a shard (design review D4), and on the seventh
# round of run release1 flat timing read -0.68 ps at SS from
# u_request_xbar/lane0_data[28] into u_shard7's queue, where the top through
# the views read no path within the 5 ps margin. With ECO_BLOCK_INPUT_MARGIN
# set, the paths that end at an input pin of a block take the same swaps up
# to that margin.
if {[info exists ::env(ECO_BLOCK_INPUT_MARGIN)]} {
    set block_margin $::env(ECO_BLOCK_INPUT_MARGIN)
    set block_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
                lappend block_pins $pin
            }
        }
    }
    if {![llength $block_pins]} {
        error "eco_data_vt.tcl: ECO_BLOCK_INPUT_MARGIN set, but no input pin of a block found"
    }
    set listing $::env(REPORTS_DIR)/5_6_data_vt_block_setup.rpt
    report_checks -path_delay max -to $block_pins -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $block_margin > $listing
    set block_endpoints [take_setup_paths $listing $block_margin drivers]
    puts "eco_data_vt.tcl: $block_endpoints paths into [llength $block_pins] block input pins within $block_margin ps of setup"
}

# SLVT flavours
source [file join [file dirname [info script]] eco_slvt.tcl]
set swapped 0
foreach inst [dict values $drivers] {
    incr swapped [swap_to_slvt $inst eco_data_vt.tcl]
}
puts "eco_data_vt.tcl: $swapped cells swapped to SLVT"

# Hold misses by slower flavours
# The ECO's last setup pass resizes without regard to hold, and a short path
# that shares its cells with a long one can't take a buffer (run release1:
# u_port0/beat_shards[28] at -8.6 ps of hold with 26.8 ps of setup). On each
# path that misses hold, the data stages with the most setup slack to spare
# take the next slower flavour (SLVT to LVT, LVT to RVT), each counted at a
# fifth of its delay here, until the path keeps ECO_HOLD_MARGIN, while the
# setup slack through the cell keeps ECO_SETUP_MARGIN plus three fifths of
# that delay, about what the step costs at SS.
proc swap_slower {inst label} {
    set old [[$inst getMaster] getName]
    if {![regexp {^(XOR|XNOR|HA)?.*_ASAP7_75t_(SL|L)$} $old -> kind flavour]} {
        return 0
    }
    # The RVT Liberty at SS lacks arcs of the XOR, XNOR and half-adder cells
    # that the FF one has (STA-1111), which times them wrongly.
    if {$flavour eq "L" && $kind ne ""} {
        return 0
    }
    return [swap_flavour $inst [expr {$flavour eq "SL" ? "L" : "R"}] $label]
}

# One pass only: in this session the setup slacks read after a swap are
# stale (seven swaps read -1,346 ps here and +5.48 ps in a new session).
set slower 0
for {set pass 1} {$pass <= 1} {incr pass} {
    set listing $::env(REPORTS_DIR)/5_6_data_vt_hold.rpt
    report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN) > $listing
    set candidates [read_paths $listing]
    set misses [llength $candidates]
    if {!$misses} {
        break
    }
    set swapped_now 0
    set taken [dict create]
    foreach candidate $candidates {
        lassign $candidate start slack stages
        set shortfall [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
        set spare {}
        foreach stage $stages {
            lassign $stage delay cell master pin
            if {[dict exists $taken $cell] || ![regexp {_(SL|L)$} $master]} {
                continue
            }
            set setup [get_property [exact_pin $pin] slack_max]
            if {$setup eq "INF"} {
                set setup 1e6
            }
            set room [expr {$setup - $::env(ECO_SETUP_MARGIN) - 0.6 * $delay}]
            if {$room > 0} {
                lappend spare [list $room $delay $cell]
            }
        }
        foreach stage [lsort -real -decreasing -index 0 $spare] {
            lassign $stage room delay cell
            if {$shortfall <= 0} {
                break
            }
            set inst [sta::sta_to_db_inst [exact_cell $cell]]
            if {[swap_slower $inst eco_data_vt.tcl]} {
                dict set taken $cell 1
                incr swapped_now
                set shortfall [expr {$shortfall - 0.2 * $delay}]
            }
        }
        if {$shortfall > 0} {
            puts [format "eco_data_vt.tcl: hold path with %.1f ps left %.1f ps short" $slack $shortfall]
        }
    }
    puts "eco_data_vt.tcl: pass $pass, $misses endpoints short of hold, $swapped_now cells made slower"
    incr slower $swapped_now
    if {!$swapped_now} {
        break
    }
}
puts "eco_data_vt.tcl: $slower cells given a slower flavour for hold"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
