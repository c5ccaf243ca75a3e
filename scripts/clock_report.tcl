# Clock insertion delay, skew and slew at the register and SRAM clock pins,
# sourced by flat_timing.tcl once the session is timed

set clock clk
set sram_cell $::env(STA_SRAM_CELL)
set slew_limit $::env(STA_SLEW_LIMIT)
# Skew has no limit in the specification; it is judged only when one is given.
set skew_limit $::env(STA_SKEW_LIMIT)

# Latency of the rising edge of clk at a sink, from the clk port. Early and
# late arrivals carry opposite derates, so their midpoint is the insertion
# delay without derates.
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals(min) {}
    set arrivals(max) {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $::clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend arrivals($side) [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $arrivals(min)] || ![llength $arrivals(max)]} {
        return {}
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals(min)] + [tcl::mathfunc::max {*}$arrivals(max)]) / 2.0}]
}

# Sinks
set sinks(registers) {}
set sinks(srams) {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} {
        lappend sinks(srams) $pin
    } else {
        lappend sinks(registers) $pin
    }
}

# Latency and slew by group
set table [open $out.clk w]
set clock_faults {}
set unclocked 0
set all_values {}
foreach group {registers srams} {
    set times {}
    set slews {}
    set lost 0
    foreach pin $sinks($group) {
        set time [latency $pin]
        if {$time eq ""} {
            incr lost
            continue
        }
        lappend times [list $time [get_full_name $pin]]
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    if {![llength $times]} {
        error "no $group pins reached by the rising edge of $clock"
    }
    if {$lost} {
        lappend clock_faults "$lost of [llength $sinks($group)] clock pins of the $group get no rising edge of $clock"
        incr unclocked $lost
    }
    set times [lsort -real -index 0 $times]
    set slews [lsort -real -index 0 $slews]
    set values [lmap entry $times { lindex $entry 0 }]
    lappend all_values {*}$values
    set first($group) [lindex $times 0 0]
    set last($group) [lindex $times end 0]
    set worst_slew($group) [lindex $slews end 0]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $table [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $level $corner $group [llength $values] \
        $first($group) $mean $last($group) [expr {$last($group) - $first($group)}] $worst_slew($group)]
    note [format "clock %s: %d pins, latency %.1f to %.1f ps (mean %.1f), earliest %s, latest %s, worst slew %.1f ps at %s" \
        $group [llength $values] $first($group) $last($group) $mean [lindex $times 0 1] [lindex $times end 1] \
        $worst_slew($group) [lindex $slews end 1]]
}

# Lead of each clock gate
# A gate's lead is the mean latency at the clock pins of the registers it
# drives, through any buffers of its own subtree, less the latency at its
# clock input. The enable must settle by then, so a long lead cuts into the
# enable's cycle.
set leads {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set input [latency [get_pins [get_full_name $cell]/CLK]]
    if {$input eq ""} {
        continue
    }
    set times {}
    set front [list [get_pins [get_full_name $cell]/GCLK]]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[get_property $load_cell is_buffer] || [get_property $load_cell is_inverter]} {
                    lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
                } else {
                    set time [latency $load]
                    if {$time ne ""} {
                        lappend times $time
                    }
                }
            }
        }
        set front $next
    }
    if {[llength $times]} {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend leads [list [expr {$mean - $input}] [get_full_name $cell] [llength $times]]
    }
}
if {[llength $leads]} {
    set leads [lsort -real -index 0 $leads]
    set lead_values [lmap entry $leads { lindex $entry 0 }]
    puts $table [format "%-6s %-8s gate-lead  %6d %8.1f %8.1f %8.1f" $level $corner [llength $leads] \
        [lindex $leads 0 0] [expr {[tcl::mathop::+ {*}$lead_values] / [llength $leads]}] [lindex $leads end 0]]
    foreach entry [lrange $leads end-4 end] {
        puts $table [format "%-6s %-8s gate %s: lead %.1f ps over %d registers" $level $corner \
            [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
    }
    note [format "clock gates: %d, lead %.1f to %.1f ps, longest at %s" [llength $leads] \
        [lindex $leads 0 0] [lindex $leads end 0] [lindex $leads end 1]]
}

# Limits
# The register-SRAM skew is the largest latency difference between any
# register clock pin and any SRAM clock pin.
set all_first [expr {min($first(registers), $first(srams))}]
set all_last [expr {max($last(registers), $last(srams))}]
set cross_skew [expr {max($last(registers) - $first(srams), $last(srams) - $first(registers))}]
set slew [expr {max($worst_slew(registers), $worst_slew(srams))}]
puts $table [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $level $corner all [llength $all_values] \
    $all_first [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}] $all_last \
    [expr {$all_last - $all_first}] $slew]
if {$skew_limit ne "" && $cross_skew > $skew_limit} {
    lappend clock_faults [format "register-SRAM skew %.1f ps over %s ps" $cross_skew $skew_limit]
}
if {$corner eq "typical" && $slew > $slew_limit} {
    lappend clock_faults [format "clock pin slew %.1f ps over %s ps" $slew $slew_limit]
}
set slew_text [expr {$corner eq "typical" ? "limit $slew_limit ps" : "judged at typical"}]
set clock_verdict [expr {[llength $clock_faults] ? "FAIL ([join $clock_faults {; }])" : "PASS"}]
set skew_text [expr {$skew_limit eq "" ? "not judged" : "limit $skew_limit ps"}]
puts $table [format "%-6s %-8s register-SRAM skew %.1f ps (%s), clock pin slew %.1f ps (%s): %s" \
    $level $corner $cross_skew $skew_text $slew $slew_text $clock_verdict]
close $table
note [format "clocks: register-SRAM skew %.1f ps, slew %.1f ps: %s" $cross_skew $slew $clock_verdict]
