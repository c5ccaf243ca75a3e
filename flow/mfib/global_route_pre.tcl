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

# Reorder buffers spread before routing
# In top_route1 the detailed route left four fifths of its markers in the
# reorder buffers beside the shard pin bands, where repair and hold buffers
# had packed 5 um windows to 79%. The cells of the spine over the height of
# the reorder buffers get two sites of padding on each side and are legalized
# again, which brings those windows to about 67%. The padding stays for the
# legalizations after repair in this stage.
# An ECO round on the routed layout sources this file for its layers only.
if {![info exists ::eco_round]} {
    set block [ord::get_db_block]
    set spine_west [[$block getDieArea] xMin]
    set spine_east [[$block getDieArea] xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mfib_shard"} {
            set box [$inst getBBox]
            if {[$inst getOrient] eq "R0"} {
                set spine_west [expr {max($spine_west, [$box xMax])}]
            } else {
                set spine_east [expr {min($spine_east, [$box xMin])}]
            }
        }
    }

    # The span of each pair leaves out the outer 2% of its cells, a few of which
    # stand far off in the middle fence.
    set rob_spans {}
    foreach pair {{0 1} {2 3}} {
        set ys {}
        foreach inst [$block getInsts] {
            if {[regexp "^u_rob\[[join $pair {}]\]/" [$inst getName]]} {
                lappend ys [lindex [$inst getLocation] 1]
            }
        }
        set ys [lsort -integer $ys]
        set count [llength $ys]
        lappend rob_spans [list [lindex $ys [expr {$count / 50}]] [lindex $ys [expr {$count - 1 - $count / 50}]]]
    }

    set padded 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < $spine_west || $x >= $spine_east} {
            continue
        }
        foreach span $rob_spans {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                dpl::set_padding_inst $inst 2 2
                incr padded
                break
            }
        }
    }
    puts [format "global_route_pre.tcl: %d cells padded in the spine from %.1f to %.1f um and from %.1f to %.1f um" $padded \
        {*}[lmap y [concat {*}$rob_spans] {ord::dbu_to_microns $y}]]
    detailed_placement -max_displacement {20 10}
}
