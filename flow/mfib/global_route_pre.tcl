# mfib before global routing

# Clock nets on M4 to M7
# The tree is sized for clock wires on M5, and the shard clock branches cross
# the shards on M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)

# Repair buffers on both sides of a shard
# Repair buffers a long net along its straight line, and legalization moves
# a buffer that lands on a shard into the nearest channel. A net between two
# such buffers in different channels of one column can then only cross the
# shard, where the global route of top_route4 found no track and looped for
# an hour on one such net. The load buffer of such a net moves into its
# driver's channel, and so on down the chain, until the chain reaches the
# spine along one channel. Moving both ends into the spine instead doubled
# back on the rest of the chain and cost 60 ps (run top_route5).
if {![info exists ::eco_round]} {
    set block [ord::get_db_block]
    set shard_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mfib_shard"} {
            set box [$inst getBBox]
            lappend shard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    proc crossed_shard {xa ya xb yb boxes} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$xa >= $x0 && $xa <= $x1 && $xb >= $x0 && $xb <= $x1 && min($ya, $yb) <= $y0 && max($ya, $yb) >= $y1} {
                return 1
            }
        }
        return 0
    }
    set moved 0
    for {set round 0} {$round < 20} {incr round} {
        set found 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
                continue
            }
            set driver ""
            set load ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    set load [$iterm getInst]
                }
            }
            if {$driver eq "" || $load eq "" || ![regexp {^BUF} [[$load getMaster] getName]] || [$load isFixed]} {
                continue
            }
            lassign [$driver getLocation] xa ya
            lassign [$load getLocation] xb yb
            if {[crossed_shard $xa $ya $xb $yb $shard_boxes]} {
                $load setLocation $xb $ya
                incr moved
                incr found
            }
        }
        if {!$found} {
            break
        }
    }
    puts "global_route_pre.tcl: $moved buffers moved into their drivers' channels in $round rounds"

    # Other nets across a shard
    # A net with pins in two channels of one column, such as a reset stage or
    # a clock branch that placement left in a channel, can only cross the
    # shard, where the global route finds no vertical track. Two such nets
    # kept 462 gcells in overflow through 18 iterations (run top_route6).
    # Each load on the far side moves to the spine's edge at its own channel,
    # so that its nets run along the channels and the spine. A register stays
    # where its clock tree reaches it (moved, one took a 149 ps clock slew in
    # run top_route6) and gets a buffer at the spine's edge instead.
    set spine_west [lindex $shard_boxes 0 0]
    set spine_east [lindex $shard_boxes 0 2]
    foreach box $shard_boxes {
        if {[lindex $box 0] < [[$block getDieArea] dx] / 2} {
            set spine_west [expr {max($spine_west, [lindex $box 2])}]
        } else {
            set spine_east [expr {min($spine_east, [lindex $box 0])}]
        }
    }
    set moved_loads 0
    set split_loads 0
    set split_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] xa ya
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || [$load isFixed] || [[$load getMaster] isBlock]} {
                continue
            }
            lassign [$load getLocation] xb yb
            if {![crossed_shard $xa $ya $xb $yb $shard_boxes]} {
                continue
            }
            if {[[$load getMaster] isSequential]} {
                set name "spine_split_$split_loads"
                set buffer [odb::dbInst_create $block $split_buffer $name]
                set branch [odb::dbNet_create $block ${name}_net]
                $iterm disconnect
                $iterm connect $branch
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $branch
                set x [expr {$xb < $spine_west ? $spine_west : $spine_east - [$split_buffer getWidth]}]
                $buffer setLocation $x $yb
                $buffer setPlacementStatus PLACED
                incr split_loads
            } else {
                set x [expr {$xb < $spine_west ? $spine_west : $spine_east - [[$load getMaster] getWidth]}]
                $load setLocation $x $yb
                incr moved_loads
            }
        }
    }
    if {$split_loads} {
        global_connect
    }
    puts "global_route_pre.tcl: $moved_loads loads across a shard moved to the spine's edge, $split_loads registers reached by a buffer there"
}

# Gated clock nets without the tree's rule
# The tree builder gives each clock gate's output the root rule of double
# width and spacing. In top_route4 the global route kept overflowing at the
# mouths of the reorder-buffer fences, among 80 slot gates, and took the rule
# off those nets one in each round of 30 iterations. These short nets now
# route without it from the start, and the main tree keeps it.
if {![info exists ::eco_round]} {
    set relaxed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [string match *gated_clk* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr relaxed
        }
    }
    puts "global_route_pre.tcl: rule taken off $relaxed gated clock nets"
}
