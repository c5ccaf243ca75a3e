# mfib before global routing

# Clock nets on M4 to M7
# The tree is sized for clock wires on M5, and the shard clock branches cross
# the shards on M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)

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
