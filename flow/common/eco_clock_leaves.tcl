# Registers far from their clock leaf
#
# The global route's preparation of run top_route6 moved pipe 3's strip reset
# stage from its channel to the spine's edge, 143 um from the clock buffer
# that its tree had given it, and sign-off read a clock slew of 149 ps there
# (limit 60 ps at TT). The flow now keeps such a register and reaches its data
# input by a buffer at the spine's edge (global_route_pre.tcl); this step does
# the same on a routed database: each register farther than
# ECO_CLOCK_LEAF_UM (80 um unless set) from its clock leaf's driver goes back beside its leaf's driver, and a data input
# driven from across a shard gets a BUFx4 at the spine's edge in the
# register's own channel. A block without partitions has no such leaf.
set leaf_um [expr {[info exists ::env(ECO_CLOCK_LEAF_UM)] ? $::env(ECO_CLOCK_LEAF_UM) : 80}]
set leaf_limit [expr {$leaf_um * [$block getDbUnitsPerMicron]}]
set shard_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && ![string match fakeram* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend shard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach box $shard_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $middle} {
        set spine_west [expr {max($spine_west, $x1)}]
    } elseif {$x0 >= $middle} {
        set spine_east [expr {min($spine_east, $x0)}]
    }
}
set split_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaves_moved 0
set leaves_split 0
set leaf_lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master getType] eq "CORE" && [$master isSequential]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getLocation] xa ya
    foreach sink $sinks {
        lassign [$sink getLocation] xb yb
        set length [expr {abs($xa - $xb) + abs($ya - $yb)}]
        lappend leaf_lengths [list $length [$sink getName]]
        if {$length <= $leaf_limit || ![llength $shard_boxes]} {
            continue
        }
        puts "eco_clock_leaves.tcl: [$sink getName] is [expr {$length / 1000.0}] um from [$driver getName]"
        $sink setLocation $xa $ya
        $sink setPlacementStatus PLACED
        incr leaves_moved
        # Its data inputs from the spine
        foreach iterm [$sink getITerms] {
            set data [$iterm getNet]
            if {[$iterm isOutputSignal] || $data eq "NULL" || [$data getSigType] ne "SIGNAL"
                || [[$iterm getMTerm] getName] ni {D}} {
                continue
            }
            set source ""
            foreach other [$data getITerms] {
                if {[$other isOutputSignal]} {
                    set source [$other getInst]
                }
            }
            if {$source eq ""} {
                continue
            }
            set xs [lindex [$source getLocation] 0]
            if {($xs >= $spine_west && $xs <= $spine_east) == ($xa >= $spine_west && $xa <= $spine_east)} {
                continue
            }
            set name "eco_leaf_split_$leaves_split"
            set buffer [odb::dbInst_create $block $split_buffer $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $branch
            [$buffer findITerm A] connect $data
            [$buffer findITerm Y] connect $branch
            set x [expr {$xa < $spine_west ? $spine_west : $spine_east - [$split_buffer getWidth]}]
            $buffer setLocation $x $ya
            $buffer setPlacementStatus PLACED
            incr leaves_split
        }
    }
}
if {$leaves_split} {
    global_connect
}
set leaf_lengths [lsort -integer -index 0 -decreasing $leaf_lengths]
puts "eco_clock_leaves.tcl: longest register clock leaves (um):"
foreach leaf [lrange $leaf_lengths 0 4] {
    puts "  [expr {[lindex $leaf 0] / 1000.0}] [lindex $leaf 1]"
}
puts "eco_clock_leaves.tcl: $leaves_moved registers moved to their clock leaf's driver, $leaves_split data inputs buffered at the spine's edge"
