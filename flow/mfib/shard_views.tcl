# Abstract views of the hardened shard for the top, one corner a session
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SHARD_ODB)
read_sdc $::env(SHARD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cmd_units -time ps -capacitance fF

# Parasitics of the stage the database has reached
set spef [file rootname $::env(SHARD_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(SHARD_ODB)]]} {
    set_propagated_clock [all_clocks]
}

# The top's own tree gives the clock's source latency, so the model leaves it out.
set_clock_latency -source 0 [all_clocks]

# Clock pin
# The model holds the shard's own tree, whose delay follows the slew at the
# clock pin, so the pin gets the slew that the top's tree delivers there.
lassign $::env(VIEW_CLOCK_SLEW) clock_rise clock_fall
set_input_transition -rise $clock_rise [get_ports clk]
set_input_transition -fall $clock_fall [get_ports clk]

# Timing model
# write_timing_model drops the SDC's derates. The top derates the
# clock-to-output arcs as cell arcs, but not the input checks, so those are
# measured again below. An arc has one table for both analyses, filled from
# the late one, so hold out of the shard reads up to 26 ps optimistic (SS).
set name mfib_shard_$::env(VIEW_CORNER)
set model $::env(VIEW_DIR)/$name.model.lib
write_timing_model -library_name $name $model
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mfib_shard.lef
}

# Input checks
# A check is what the port's slack lacks to the period (setup) or to zero
# (hold), with the derates on and no port delay or uncertainty. The top's
# lanes arrive at 330 to 800 ps (run top_route3), so the checks are tabled
# over the input transition past that range.
# An input that reaches no endpoint has no check in the model, and OpenSTA
# can leave it a stale slack, so it is left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[llength [get_fanout -from $port -endpoints_only]]} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
set margins [open $::env(VIEW_DIR)/$name.margins w]
puts $margins "port\ttransition\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach transition {5 20 40 80 160 320 640 960} {
    set_input_transition $transition $inputs
    foreach port $inputs {
        set row [list [get_full_name $port] $transition]
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            lappend row [expr {$slack eq "INF" ? "INF" : $period - $slack}]
        }
        foreach edge {rise fall} {
            set slack [get_property $port slack_min_$edge]
            lappend row [expr {$slack eq "INF" ? "INF" : -$slack}]
        }
        puts $margins [join $row \t]
    }
}
close $margins

# View with the checks and the kit's slew limit
set scripts [file normalize [file dirname [info script]]/../../scripts]
puts [exec python3 $scripts/view_tables.py $model --margins $::env(VIEW_DIR)/$name.margins \
    --kit {*}[lsearch -all -inline -glob $::env(VIEW_LIBS) */asap7sc7p5t_*] \
    --out $::env(VIEW_DIR)/$name.lib]
