# Leaf balancing after the tree builder
#
# The tree builder's H-tree falls across the shards, and its branches reach
# the spine and the channels by detours of up to 140 um. Register latency
# then spreads over about 190 ps at SS. Each leaf net is therefore brought to
# a common latency: a late leaf buffer takes its input from an earlier tree
# net nearby, and an early one gets delay buffers ahead of its input. The
# registers behind a clock gate form a group of their own, balanced at the
# gate's clock pin, since the builder hangs the gates on a tree apart from
# the registers'. Times are in ps, at SS or scaled to it.

# Clock arrival at a pin
proc clock_arrival_at {iterm} {
    sta::worst_slack_cmd max
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_balance.tcl: no pin $name in the timer"
    }
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk slow]} {
        error "clock_balance.tcl: no clock arrival at $name"
    }
    return [expr {[dict get $times clk slow] * 1e12}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# Group of a register: the first clock gate above it, or else its ungated net
proc sink_group {net} {
    while {![ungated $net]} {
        set inst [[net_driver $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return "gate [$inst getName]"
        }
        set net [[buffer_input $inst] getNet]
    }
    return [$net getName]
}

# Clock input that a group is moved or padded at
proc group_input {group} {
    set block [ord::get_db_block]
    if {[string match "gate *" $group]} {
        return [[$block findInst [string range $group 5 end]] findITerm CLK]
    }
    return [buffer_input [[net_driver [$block findNet $group]] getInst]]
}

# Register latency of each group
# Long wires are slow at both corners and cells only at the slow one, so a
# group balanced at SS alone can sit 30 ps late at FF. A group's latency is
# therefore the mean of its SS latency and its FF latency scaled to SS by
# the ratio of the two corners' overall means.
proc group_latencies {} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set sums {}
    set totals {slow 0.0 fast 0.0}
    dict for {pin corners} [dict get $all clk] {
        set leaf [sink_group [[sta::sta_to_db_pin $pin] getNet]]
        foreach corner {slow fast} {
            set time [expr {[dict get $corners $corner] * 1e12}]
            dict lappend sums $leaf,$corner $time
            dict set totals $corner [expr {[dict get $totals $corner] + $time}]
        }
    }
    set scale [expr {[dict get $totals slow] / [dict get $totals fast]}]
    set means {}
    dict for {key times} $sums {
        set leaf [join [lrange [split $key ,] 0 end-1] ,]
        set corner [lindex [split $key ,] end]
        if {$corner ne "slow"} {
            continue
        }
        set slow [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set fast_times [dict get $sums $leaf,fast]
        set fast [expr {[tcl::mathop::+ {*}$fast_times] / [llength $fast_times]}]
        dict set means $leaf [expr {($slow + $scale * $fast) / 2.0}]
    }
    return $means
}

proc spread {means} {
    set times [dict values $means]
    return [format "%.1f to %.1f ps over %d groups" [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Tree nets above the leaves, which drive buffers alone, as {net arrival x y}
proc tree_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![ungated $net]} {
            continue
        }
        set loads_buffers_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set loads_buffers_only 0
            }
        }
        if {!$loads_buffers_only} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found_xy x y
        lappend found [list $net [clock_arrival_at $driver] $x $y]
    }
    return $found
}

# Points at a step along a path of corners, from its start
proc points_along {corners step} {
    set points [lrange $corners 0 0]
    set carried 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x y
        lassign $to to_x to_y
        set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
        for {set at [expr {$step - $carried}]} {$at < $length} {incr at $step} {
            set fraction [expr {double($at) / $length}]
            lappend points [list [expr {round($x + $fraction * ($to_x - $x))}] [expr {round($y + $fraction * ($to_y - $y))}]]
        }
        set carried [expr {($carried + $length) % $step}]
    }
    return $points
}

# Chain of BUFx12 from a net to a point, the first at the net's driver so
# that the net sees one small load, then one every 60 um or the step given;
# returns the last net. Of the two L-shaped paths and those along the strip or the spine, the
# chain takes the one that puts fewest buffers on a shard, then the shortest,
# since the legalizer would move a buffer off a shard by up to 70 um.
proc chain_to {net x y to_x to_y prefix {step 60.0}} {
    set block [ord::get_db_block]
    set macro_boxes {}
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend columns [list [$box xMin] [$box xMax]]
        }
    }
    set corridors {}
    set free_from [[$block getDieArea] xMin]
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column column_min column_max
        if {$column_min - $free_from > [ord::microns_to_dbu 5.0]} {
            lappend corridors [expr {($free_from + $column_min) / 2}]
        }
        set free_from [expr {max($free_from, $column_max)}]
    }
    set paths [list [list [list $x $y] [list $to_x $y] [list $to_x $to_y]] \
        [list [list $x $y] [list $x $to_y] [list $to_x $to_y]]]
    foreach corridor $corridors {
        lappend paths [list [list $x $y] [list $corridor $y] [list $corridor $to_y] [list $to_x $to_y]]
    }
    set best {}
    foreach path $paths {
        set points [points_along $path [ord::microns_to_dbu $step]]
        set blocked 0
        foreach point $points {
            lassign $point point_x point_y
            foreach box $macro_boxes {
                lassign $box x_min y_min x_max y_max
                if {$point_x >= $x_min && $point_x <= $x_max && $point_y >= $y_min && $point_y <= $y_max} {
                    incr blocked
                }
            }
        }
        if {![llength $best] || $blocked < [lindex $best 0] || ($blocked == [lindex $best 0] && [llength $points] < [lindex $best 1])} {
            set best [list $blocked [llength $points] $points]
        }
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set count 0
    foreach point [lindex $best 2] {
        set name ${prefix}_[incr count]
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set net $out
    }
    return $net
}

# Clock input pin to an earlier tree net
# The pin is fed by a chain from the new net, which must arrive earlier by
# the shift, counting 25 ps for the first buffer and 0.3 ps for each um of
# wire up to 60 um, or 0.7 ps for each um of a longer chain (BUFx12 at SS),
# up to 300 um. Of those, the one that arrives closest to that time is
# taken, with 0.1 ps added for each um, and padding then makes up any
# difference.
proc move_earlier {input shift tree} {
    set limit [expr {[clock_arrival_at $input] - $shift}]
    lassign [$input getAvgXY] found x y
    set name [[$input getInst] getName]
    set best {}
    foreach candidate $tree {
        lassign $candidate net time net_x net_y
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        set wire [expr {25.0 + ($distance > 60 ? 0.7 * $distance : 0.3 * $distance)}]
        if {$time + $wire > $limit || $net eq [$input getNet] || $distance > 300} {
            continue
        }
        set cost [expr {$limit - $time - $wire + 0.1 * $distance}]
        if {![llength $best] || $cost < [lindex $best 3]} {
            set best [list $net $distance $time $cost $net_x $net_y]
        }
    }
    if {![llength $best]} {
        puts [format "clock_balance.tcl: no tree net %.1f ps earlier near %s at %.0f %.0f" \
            $shift $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        return 0
    }
    lassign $best net distance time cost net_x net_y
    puts [format "clock_balance.tcl: %s %.1f ps earlier, from %s at %.1f ps, %.0f um away" \
        $name $shift [$net getName] $time $distance]
    set net [chain_to $net $net_x $net_y $x $y clkmove_[incr ::clock_moves]]
    $input disconnect
    $input connect $net
    return 1
}

# A buffer ahead of the given input pin, at the location given
proc pad_input {input name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set old [$input getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# A buffer between a leaf net and its register and clock-gate loads, so that
# tree buffers on the same net keep their timing; returns its input pin
proc split_loads {net name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    set loads_net [odb::dbNet_create $block ${name}_net]
    $loads_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            $iterm disconnect
            $iterm connect $loads_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Tree buffers left without loads, once their sinks have moved
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}

set block [ord::get_db_block]
set ::clock_moves 0
set means [group_latencies]
puts "clock_balance.tcl: built tree, [spread $means]"

# Target
# The latency that 85% of the groups stay under, at first
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.85 * [llength $sorted])}]]
puts [format "clock_balance.tcl: target %.1f ps" $target]

# Late groups to an earlier tree net
# The builder's tree of clock gates is left without loads once every gate
# has moved to the registers' tree, and is then removed.
set tree [tree_nets]
set register_tree {}
dict for {group mean} $means {
    if {[string match "gate *" $group]} {
        continue
    }
    set net [$block findNet $group]
    while {![llength [$net getBTerms]]} {
        dict set register_tree [$net getName] 1
        set net [[buffer_input [[net_driver $net] getInst]] getNet]
    }
}
set register_nets {}
foreach candidate $tree {
    if {[dict exists $register_tree [[lindex $candidate 0] getName]]} {
        lappend register_nets $candidate
    }
}
set moved 0
set unfed {}
for {set pass 0} {$pass < 3} {incr pass} {
    dict for {group mean} $means {
        set excess [expr {$mean - $target}]
        set gate [string match "gate *" $group]
        if {$excess < 20 && !($gate && $pass == 0)} {
            continue
        }
        set input [group_input $group]
        if {$gate} {
            if {[move_earlier $input [expr {max($excess, 0.0)}] $register_nets]} {
                incr moved
            }
            continue
        }
        if {[move_earlier $input $excess $tree]} {
            incr moved
            continue
        }

        # Failing that, the buffer above, once for the leaves it serves
        set parent [net_driver [$input getNet]]
        if {$parent eq "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
            continue
        }
        set parent_name [[$parent getInst] getName]
        if {![info exists parents_moved($parent_name)]} {
            set parents_moved($parent_name) 1
            if {[move_earlier [buffer_input [$parent getInst]] $excess $tree]} {
                incr moved
            } else {
                lappend unfed [$parent getInst]
            }
        }
    }

    # A chain that came out slower than estimated is moved again from its
    # new place.
    estimate_parasitics -placement
    set means [group_latencies]
    puts "clock_balance.tcl: pass $pass, $moved groups moved, [spread $means]"
    dict for {group mean} $means {
        if {$mean > $target + 20} {
            puts [format "clock_balance.tcl: %s still %.1f ps late" $group [expr {$mean - $target}]]
        }
    }
}
puts "clock_balance.tcl: [remove_idle_buffers] idle tree buffers removed"

# Feeds from the clock port
# A buffer that found no earlier net lies at a far corner of the west strip,
# fed across a shard by one long wire, whose delay does not scale with the
# corner as the cells' does. It gets a chain of its own from the clock pin
# instead, along the strip and then the channel. The chain arrives early,
# and padding below makes up the difference.
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [lindex [$port_pin getBoxes] 0]
set port_x [expr {[$port_box xMax] + [ord::microns_to_dbu 8.0]}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_net [[$block findBTerm clk] getNet]
set fed 0
foreach inst $unfed {
    set input [buffer_input $inst]
    lassign [$inst getLocation] x y
    set net [chain_to $port_net $port_x $port_y $x $y clkfeed_[incr fed]]
    $input disconnect
    $input connect $net
    puts "clock_balance.tcl: [$inst getName] fed from the clock pin"
}
estimate_parasitics -placement
set means [group_latencies]
puts "clock_balance.tcl: $moved late groups moved, [spread $means]"

# Groups that found no earlier net set the target for the rest.
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr {max($target, $latest - 10.0)}]
puts [format "clock_balance.tcl: target %.1f ps" $target]

# Early groups padded
# A buffer adds 15 to 45 ps, the first one of a leaf the most, since it
# drives the registers. A clock gate is padded at its clock pin. Each round
# adds one buffer for each 25 ps of shortfall, so that it stays short, and
# later rounds make up the rest at one buffer for each 15 ps.
set padded 0
for {set round 0} {$round < 5} {incr round} {
    set added 0
    dict for {group mean} $means {
        set count [expr {int(($target - $mean) / ($round ? 15.0 : 25.0))}]
        if {$count < 1} {
            continue
        }
        if {[string match "gate *" $group]} {
            set input [group_input $group]
            lassign [[$input getInst] getLocation] x y
            set count [expr {$count + 1}]
        } else {
            set net [$block findNet $group]
            lassign [[[net_driver $net] getInst] getLocation] x y
            set input [split_loads $net clkpad_[incr padded] $x $y]
            incr added
        }
        for {set i 1} {$i < $count} {incr i} {
            pad_input $input clkpad_[incr padded] $x $y
            set input [[$block findInst clkpad_$padded] findITerm A]
            incr added
        }
    }
    estimate_parasitics -placement
    set means [group_latencies]
    puts "clock_balance.tcl: round $round, $added delay buffers, [spread $means]"
    if {!$added} {
        break
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "clock_balance.tcl: legalized, [spread [group_latencies]]"
