# Repair against the read parasitics
# Buffer removal is skipped: the ECO keeps every cell of the routed database
# in its place, and only resizes or adds. With ECO_ESTIMATE_NEW_NETS = 1,
# each step that makes nets is followed by a read of their estimate, and a
# last setup pass that only resizes repairs what those estimates showed.
# Without it the new nets stay without wire, as in the rounds of runs
# top_eco1 to top_eco3 and shard_kit2.
source [file join [file dirname [info script]] eco_parasitics.tcl]
set estimate_new_nets [expr {[info exists ::env(ECO_ESTIMATE_NEW_NETS)] && $::env(ECO_ESTIMATE_NEW_NETS)}]

# Chains of buffers over a shard to a slow pin, built again round the shards
# (ECO_SLEW_REROOT = 1), before their drivers are sized
if {[info exists ::env(ECO_SLEW_REROOT)] && $::env(ECO_SLEW_REROOT)} {
    source [file join [file dirname [info script]] eco_slew_pins.tcl]
    if {[eco_slew_reroot] && $estimate_new_nets} {
        eco_read_parasitics
    }
}
if {[info exists ::env(ECO_SLEW_DRIVERS)] && $::env(ECO_SLEW_DRIVERS)} {
    source [file join [file dirname [info script]] eco_slew_pins.tcl]
    eco_slew_drivers
}
# ECO_REPAIR_DESIGN = 0 leaves the slow pins to eco_slew_pins: in run
# release1's fourth kit round, repair_design put its buffer 16 um from the
# driver of a 158 um net round a shard, legalization moved it out of the
# shard, and the pin read 390 ps at SS after the route.
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    if {$estimate_new_nets} {
        eco_read_parasitics
    }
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
    # ECO_LAST_SETUP_MARGIN = 0 keeps this pass to real misses: in run
    # release1's fifth round it swapped a cell that a short path shares to
    # SLVT for an endpoint at +1.49 ps, which left that endpoint 8.6 ps short
    # of hold (u_port0/beat_shards[28]) with no room for a buffer. The Vt
    # stage after the route takes the paths within the margin, with hold in
    # view.
    set last_setup_margin $::env(ECO_SETUP_MARGIN)
    if {[info exists ::env(ECO_LAST_SETUP_MARGIN)]} {
        set last_setup_margin $::env(ECO_LAST_SETUP_MARGIN)
    }
    repair_timing -setup -setup_margin $last_setup_margin -repair_tns 100 -skip_buffer_removal {*}$sizing_only -verbose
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
