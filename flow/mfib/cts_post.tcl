# mfib after the clock tree: leaf balance, shard clock branches, timing repair

source [file join [file dirname [info script]] .. common clock_nets.tcl]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# A point 2 um outside the shard's nearest edge, where the chain ends
proc outside_edge {shard x y} {
    set box [$shard getBBox]
    set gap [ord::microns_to_dbu 2.0]
    set west [expr {$x - [$box xMin]}]
    set east [expr {[$box xMax] - $x}]
    set south [expr {$y - [$box yMin]}]
    set north [expr {[$box yMax] - $y}]
    switch [lindex [lsort -integer -index 1 [list [list w $west] [list e $east] [list s $south] [list n $north]]] 0 0] {
        w { return [list [expr {[$box xMin] - $gap}] $y] }
        e { return [list [expr {[$box xMax] + $gap}] $y] }
        s { return [list $x [expr {[$box yMin] - $gap}]] }
        n { return [list $x [expr {[$box yMax] + $gap}]] }
    }
}

# Clock arrivals as sign-off measures them, for the balance below
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# Shard clock branches
# The shard's own tree puts its registers about 150 ps below its clock pin,
# so the pin must be clocked well ahead of the top's registers, earlier than
# any leaf of the top's tree. Each pin gets a chain of its own from the clock
# pin, east through the middle channel and along the spine, and the
# useful-skew step below delays it. The two south shards need the earliest
# clock that the spine can carry, so these BUFx12 stand 120 um apart. Fed
# from the split net with 60 um steps, the south-east shard's results
# missed by 44.5 ps; fed so, it starts at +6.8 ps.
set ::shard_chains {}
foreach pin $::macro_clock_pins {
    lassign [$pin getAvgXY] found x y
    lassign [outside_edge [$pin getInst] $x $y] x y
    set shard [$pin getInst]
    set feed [chain_to $port_net $port_x $port_y $x $y clkfeed_[$shard getName] 120.0]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_[$shard getName]_0]
    set net [odb::dbNet_create $block clknet_[$shard getName]_0]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::shard_chains [$shard getName] [list $pin 1 $x $y]
    puts "cts_post.tcl: [$shard getName] fed from the clock pin"
}
estimate_parasitics -placement

# Useful skew at the shard clock pins
# Delaying a shard's clock moves setup slack from its outputs to its inputs.
# Buffers are added to each chain until the two sides are within about one
# buffer delay of each other.
proc worst_setup {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

proc shard_slacks {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    return [list [worst_setup -to $inputs] [worst_setup -through $outputs]]
}

proc add_chain_buffer {name} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    lassign [dict get $::shard_chains $name] pin count x y
    set old [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}_$count]
    set net [odb::dbNet_create $block clknet_${name}_$count]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::shard_chains $name [list $pin [expr {$count + 1}] $x $y]
}

set step 20.0
set max_chain 24
foreach name [lsort [dict keys $::shard_chains]] {
    lassign [shard_slacks $name] to_shard from_shard
    puts [format "cts_post.tcl: %s chain 1, setup %.1f ps into the shard, %.1f ps out of it" $name $to_shard $from_shard]
    while {$from_shard - $to_shard > 1.5 * $step && [lindex [dict get $::shard_chains $name] 1] < $max_chain} {
        set added [expr {max(1, int(($from_shard - $to_shard) / 2.0 / $step))}]
        for {set i 0} {$i < $added} {incr i} {
            add_chain_buffer $name
        }
        estimate_parasitics -placement
        lassign [shard_slacks $name] new_to new_from
        set count [lindex [dict get $::shard_chains $name] 1]
        if {$new_to > $to_shard} {
            set step [expr {max(5.0, ($new_to - $to_shard) / $added)}]
        }
        set to_shard $new_to
        set from_shard $new_from
        puts [format "cts_post.tcl: %s chain %d, setup %.1f ps into the shard, %.1f ps out of it" $name $count $to_shard $from_shard]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Port buffers
# A port drove its register's pin directly until now, and hold repair puts
# no delay on a port's own net. The input paths need it: their budget counts
# from a reference register with no common clock path to credit, so the 5%
# derate takes about 50 ps of their hold slack at this insertion delay.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Port budgets against the finished tree
# The port delays count from the register nearest the mean arrival, which is
# chosen when the SDC is read, so it is read once the tree is complete.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Timing repair
# Hold repair may use the kit's delay cells, which the platform bars with
# the other xp cells. One of them replaces two to four buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
