# Timing of one level of mfib in OpenSTA, for one corner and one mode: the
# shard alone, or the top with its eight shards read flat

set level $::env(STA_LEVEL)
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set out $::env(STA_OUT)
set scripts [file dirname [file normalize [info script]]]
file delete -force $out.sum $out.clk $out.rpt

proc note {text} {
    set report [open $::out.rpt a]
    puts $report $text
    close $report
    puts $text
}

note "level $level, mode $mode, corner $corner"

# Liberty
suppress_msg 1212
foreach lib $::env(STA_LIBS) {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF

# Netlists
read_verilog $::env(STA_SHARD_NETLIST)
note "shard netlist: $::env(STA_SHARD_NETLIST)"
if {$level eq "flat"} {
    read_verilog $::env(STA_TOP_NETLIST)
    note "top netlist: $::env(STA_TOP_NETLIST)"
    link_design mfib
} else {
    link_design mfib_shard
}

# Parasitics
# Read with -path alone, a net that crosses a shard pin keeps only one side's
# wire, so the shard's port nets are first joined to the top's nets.
note "shard SPEF: $::env(STA_SHARD_SPEF)"
if {$level eq "flat"} {
    note "top SPEF: $::env(STA_TOP_SPEF)"
    set shards $::env(STA_SHARDS)
    set joined_top $out.top.spef
    set shard_inside $out.shard.spef
    set instances [concat {*}[lmap shard $shards { list --instance $shard }]]
    note [exec python3 $scripts/flat_spef.py --top $::env(STA_TOP_SPEF) --block $::env(STA_SHARD_SPEF) \
        {*}$instances --top-out $joined_top --block-out $shard_inside]
    foreach shard $shards {
        read_spef -path $shard $shard_inside
    }
    read_spef $joined_top
} else {
    read_spef $::env(STA_SHARD_SPEF)
}

# Constraints
# The SDC places its port budgets at the registers' mean clock arrival, which
# needs the tree propagated while the SDC is read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Port budgets of the flat top
# Read flat, the shards' registers join the mean clock arrival that the top's
# budgets count from, which moved it from 495 to 678 ps at SS (run
# top_route3). After the SDC sources the arrival helper, its register list is
# cut back to the top's own registers, as in a run with the shards as blocks.
proc top_registers_only {} {
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [::clock_arrival::all_latencies $skip] {
            dict for {pin corners} $pins {
                set name [sta::get_full_name $pin]
                set inside 0
                foreach shard $::env(STA_SHARDS) {
                    if {[string match $shard/* $name]} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}
if {$level eq "flat"} {
    rename source flat_source
    proc source {args} {
        set result [uplevel 1 [list flat_source {*}$args]]
        if {[file tail [lindex $args end]] eq "sdc.tcl"} {
            top_registers_only
        }
        return $result
    }
}
foreach sdc $::env(STA_SDC) {
    read_sdc $sdc
    note "SDC: $sdc"
}
set_propagated_clock [all_clocks]

# Annotation
# Floating outputs (the tree's dummy loads, unused SRAM data bits) have no
# parasitics and are not counted.
report_parasitic_annotation -report_unannotated > $out.annotation
set listing [open $out.annotation]
set part none
set unannotated {}
set partial {}
while {[gets $listing line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found(unannotated)]} {
        set part unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> found(partial)]} {
        set part partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend $part $name
    } elseif {![regexp {^  \S+$|^\s*$} $line]} {
        error "unparsed line of report_parasitic_annotation: $line"
    }
}
close $listing
if {$part ne "partial" || [llength $unannotated] != $found(unannotated) || [llength $partial] != $found(partial)} {
    error "report_parasitic_annotation listed other drivers than it counted"
}
set unannotated_loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin_error port [get_ports $name]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated_loaded $name
    }
}
note "parasitics: [llength $unannotated] drivers unannotated, [llength $unannotated_loaded] of them with loads;\
    [llength $partial] partially annotated"
foreach name [lrange [concat $unannotated_loaded $partial] 0 19] {
    note "  not annotated: $name"
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
if {$setup_wns > 1e29 || $hold_wns > 1e29} {
    error "no path is timed"
}
note [format "setup: worst %.2f ps, total %.2f ps, %d endpoints violated" $setup_wns $setup_tns $setup_count]
note [format "hold: worst %.2f ps, total %.2f ps, %d endpoints violated" $hold_wns $hold_tns $hold_count]

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 2 >> $out.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 2 >> $out.rpt

# Scan enable
# In shift mode scan_en is free, and its fall before a capture edge and its
# rise after it must meet setup and hold at the SE pin of every scan flop
# and at the test enable of every clock gate. A mode that leaves either
# group without a path fails.
set untimed_enables {}
if {$mode eq "shift"} {
    foreach group {"scan flop" "clock gate"} pattern {SDF* ICG*} {
        set pins {}
        foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
            lappend pins {*}[get_pins -quiet [get_full_name $cell]/SE]
        }
        foreach side {max min} check {setup hold} {
            set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $pins] || ![llength $ends]} {
                lappend untimed_enables "$group $check"
                note "scan enable: no $check path to the SE pin of a $group ([llength $pins] pins)"
                continue
            }
            set end [lindex $ends 0]
            note [format "scan enable: worst %s at a %s's SE pin %.2f ps, at %s, of %d pins" $check $group \
                [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [llength $pins]]
            report_checks -to $pins -path_delay $side -fields {slew cap fanout} -digits 2 >> $out.rpt
        }
    }
}

# Clocks
source $scripts/clock_report.tcl

# Verdict
set faults {}
if {$setup_wns < 0} {
    lappend faults setup
}
if {$hold_wns < 0} {
    lappend faults hold
}
if {[llength $unannotated_loaded] || [llength $partial]} {
    lappend faults parasitics
}
if {$unclocked} {
    lappend faults "$unclocked sinks unclocked"
}
foreach missing $untimed_enables {
    lappend faults "no $missing path from scan_en"
}
set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}]
set summary [open $out.sum w]
puts $summary [format "%-6s %-6s %-8s %10.2f %14.2f %7d %10.2f %14.2f %7d %7d  %s" $level $mode $corner \
    $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count \
    [expr {[llength $unannotated_loaded] + [llength $partial]}] $verdict]
close $summary
