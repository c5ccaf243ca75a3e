# Leaf balancing after the tree builder
#
# The tree builder's H-tree falls across the shards, and its branches reach
# the spine and the channels by detours of up to 140 um. Register latency
# then spreads over about 190 ps at SS. Each leaf net is therefore brought to
# a common latency: a late leaf buffer takes its input from an earlier tree
# net nearby, and an early one gets delay buffers ahead of its input. The
# latency of a leaf is the mean of the registers behind it, clock gates
# included. Times are in ps, at SS or scaled to it.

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

# Ungated net that clocks a register, through clock gates and their trees
proc leaf_of {net} {
    while {![ungated $net]} {
        set driver [net_driver $net]
        set net [[buffer_input [$driver getInst]] getNet]
    }
    return $net
}

# Register latency behind each leaf net
# Long wires are slow at both corners and cells only at the slow one, so a
# leaf balanced at SS alone can sit 30 ps late at FF. A leaf's latency is
# therefore the mean of its SS latency and its FF latency scaled to SS by
# the ratio of the two corners' overall means.
proc leaf_latencies {} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set sums {}
    set totals {slow 0.0 fast 0.0}
    dict for {pin corners} [dict get $all clk] {
        set leaf [[leaf_of [[sta::sta_to_db_pin $pin] getNet]] getName]
        foreach corner {slow fast} {
            set time [expr {[dict get $corners $corner] * 1e12}]
            dict lappend sums $leaf,$corner $time
            dict set totals $corner [expr {[dict get $totals $corner] + $time}]
        }
    }
    set scale [expr {[dict get $totals slow] / [dict get $totals fast]}]
    set means {}
    dict for {key times} $sums {
        lassign [split $key ,] leaf corner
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
    return [format "%.1f to %.1f ps over %d leaf nets" [tcl::mathfunc::min {*}$times] \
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

# Input pin of a clock buffer to an earlier tree net
# The new net must arrive earlier by the shift, counting 0.3 ps for each um
# of wire to the buffer, and lie within 150 um. Of those, the one that
# arrives closest to that time is taken, with 0.1 ps added for each um, and
# padding then makes up any difference.
proc move_earlier {input shift tree} {
    set limit [expr {[clock_arrival_at $input] - $shift}]
    lassign [$input getAvgXY] found x y
    set name [[$input getInst] getName]
    set best {}
    foreach candidate $tree {
        lassign $candidate net time net_x net_y
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        if {$time + 0.3 * $distance > $limit || $net eq [$input getNet] || $distance > 150} {
            continue
        }
        set cost [expr {$limit - $time - 0.1 * $distance}]
        if {![llength $best] || $cost < [lindex $best 3]} {
            set best [list $net $distance $time $cost]
        }
    }
    if {![llength $best]} {
        puts [format "clock_balance.tcl: no tree net %.1f ps earlier near %s at %.0f %.0f" \
            $shift $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        return 0
    }
    lassign $best net distance time
    puts [format "clock_balance.tcl: %s %.1f ps earlier, from %s at %.1f ps, %.0f um away" \
        $name $shift [$net getName] $time $distance]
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

set block [ord::get_db_block]
set means [leaf_latencies]
puts "clock_balance.tcl: built tree, [spread $means]"

# Target
# The latency that 85% of the leaves stay under, at first
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.85 * [llength $sorted])}]]
puts [format "clock_balance.tcl: target %.1f ps" $target]

# Late leaves to an earlier tree net
set tree [tree_nets]
set moved 0
dict for {leaf mean} $means {
    set excess [expr {$mean - $target}]
    if {$excess < 20} {
        continue
    }
    set driver [net_driver [$block findNet $leaf]]
    set input [buffer_input [$driver getInst]]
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

# Feeds from the clock port
# A buffer that found no earlier net lies at a far corner of the west strip,
# fed across a shard by one long wire, whose delay does not scale with the
# corner as the cells' does. It gets a chain of its own from the clock pin
# instead: along the strip, then along the channel, a buffer every 60 um.
# The chain arrives early, and padding below makes up the difference.
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [lindex [$port_pin getBoxes] 0]
set port_x [expr {[$port_box xMax] + [ord::microns_to_dbu 8.0]}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_net [[$block findBTerm clk] getNet]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set step [ord::microns_to_dbu 60.0]
set fed 0
foreach inst [expr {[info exists unfed] ? $unfed : {}}] {
    set input [buffer_input $inst]
    lassign [$inst getLocation] x y
    set points {}
    set direction [expr {$y > $port_y ? 1 : -1}]
    for {set along $step} {$along < abs($y - $port_y)} {incr along $step} {
        lappend points [list $port_x [expr {$port_y + $direction * $along}]]
    }
    for {set along $step} {$along < abs($x - $port_x)} {incr along $step} {
        lappend points [list [expr {$port_x + $along}] $y]
    }
    set net $port_net
    foreach point [linsert $points 0 [list $port_x $port_y]] {
        set name clkfeed_[incr fed]
        set buffer [odb::dbInst_create $block $feed_master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set net $out
    }
    $input disconnect
    $input connect $net
    puts "clock_balance.tcl: [$inst getName] fed from the clock pin by [expr {[llength $points] + 1}] buffers"
}
estimate_parasitics -placement
set means [leaf_latencies]
puts "clock_balance.tcl: $moved late leaves moved, [spread $means]"

# Leaves that found no earlier net, at the strip's far corners, set the target
# for the rest.
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr {max($target, $latest - 10.0)}]
puts [format "clock_balance.tcl: target %.1f ps" $target]

# Early leaves padded
# A buffer adds 15 to 45 ps, the first one of a leaf the most, since it
# drives the registers. Each round adds one buffer for each 25 ps of
# shortfall, so that it stays short, and later rounds make up the rest at
# one buffer for each 15 ps.
set padded 0
for {set round 0} {$round < 5} {incr round} {
    set added 0
    dict for {leaf mean} $means {
        set count [expr {int(($target - $mean) / ($round ? 15.0 : 25.0))}]
        if {$count < 1} {
            continue
        }
        set net [$block findNet $leaf]
        lassign [[[net_driver $net] getInst] getLocation] x y
        set input [split_loads $net clkpad_[incr padded] $x $y]
        incr added
        for {set i 1} {$i < $count} {incr i} {
            pad_input $input clkpad_[incr padded] $x $y
            set input [[$block findInst clkpad_$padded] findITerm A]
            incr added
        }
    }
    estimate_parasitics -placement
    set means [leaf_latencies]
    puts "clock_balance.tcl: round $round, $added delay buffers, [spread $means]"
    if {!$added} {
        break
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "clock_balance.tcl: legalized, [spread [leaf_latencies]]"
