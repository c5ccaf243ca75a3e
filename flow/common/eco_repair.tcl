# Repair against the read parasitics
# Buffer removal is skipped: the ECO keeps every cell of the routed database
# in its place, and only resizes or adds. With ECO_ESTIMATE_NEW_NETS = 1,
# each step that makes nets is followed by a read of their estimate, and a
# last setup pass that only resizes repairs what those estimates showed.
# Without it the new nets stay without wire, as in the rounds of runs
# top_eco1 to top_eco3 and shard_kit2.
source [file join [file dirname [info script]] eco_parasitics.tcl]
set estimate_new_nets [expr {[info exists ::env(ECO_ESTIMATE_NEW_NETS)] && $::env(ECO_ESTIMATE_NEW_NETS)}]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
if {$estimate_new_nets} {
    eco_read_parasitics
}
# Buffers half-way along the wires that repair_design leaves
# (ECO_SLEW_PINS = 1)
if {[info exists ::env(ECO_SLEW_PINS)] && $::env(ECO_SLEW_PINS)} {
    source [file join [file dirname [info script]] eco_slew_pins.tcl]
    if {[eco_slew_pins] && $estimate_new_nets} {
        eco_read_parasitics
    }
}

# ECO_SETUP_MOVES = size keeps the setup repair to moves that make no new net
# (sizing, Vt and pin swaps).
set sizing_only {-skip_buffering -skip_gate_cloning}
set setup_moves [expr {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) eq "size" ? $sizing_only : {}}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal {*}$setup_moves -verbose
if {$estimate_new_nets} {
    eco_read_parasitics
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
if {$estimate_new_nets} {
    eco_read_parasitics
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal {*}$sizing_only -verbose
    report_worst_slack -max
    report_worst_slack -min
}

# Buffers at the data pins that the hold repair left (ECO_HOLD_PINS = 1),
# after the last sizing, which can speed up a short path again
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS)} {
    source [file join [file dirname [info script]] eco_hold_pins.tcl]
    if {[eco_hold_pins] && $estimate_new_nets} {
        eco_read_parasitics
    }
    report_worst_slack -max
    report_worst_slack -min
}
