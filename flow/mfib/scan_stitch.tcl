# Eight scan chains stitched by location, each through one shard

set block [ord::get_db_block]

# Shards and the spine
set shards {}
set spine_west 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_shard" && [regexp {^u_shard(\d+)$} [$inst getName] -> index]} {
        dict set shards $index $inst
        if {[$inst getOrient] eq "R0"} {
            set spine_west [expr {max($spine_west, [[$inst getBBox] xMax])}]
        }
    }
}

# Scan flops
# Heads and tails must be ungated and outside the reset synchronizer. In
# top_route3 the heads were reorder-buffer slots behind their clock gates,
# which broke the scan inputs' port skew by 24 ps and their hold by 39 ps.
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set ends {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
        if {[[$inst findITerm CLK] getNet] eq $clock_net && ![string match u_reset/* [$inst getName]]} {
            lappend ends [list $x $y $inst]
        }
    }
}
if {[llength $flops] < 16} {
    error "scan_stitch.tcl: [llength $flops] scan flops"
}

# Heads and tails
# The scan ports keep their 360 and 405 ps budgets in functional mode, and
# a shard or a slice can lie 500 um from them. Each chain therefore starts and
# ends on one of the sixteen flops nearest the scan pins, and makes its long
# runs between flops.
set scan_box [[lindex [[$block findBTerm "scan_en"] getBPins] 0] getBBox]
set scan_x [$scan_box xMin]
set scan_y [$scan_box yMin]
set by_distance [lsort -integer -index 3 [lmap flop $ends {
    lassign $flop x y inst
    list $x $y $inst [expr {abs($x - $scan_x) + abs($y - $scan_y)}]
}]]
if {[llength $by_distance] < 16} {
    error "scan_stitch.tcl: [llength $by_distance] ungated scan flops"
}
set heads [lmap flop [lrange $by_distance 0 7] {lindex $flop 2}]
set tails [lmap flop [lrange $by_distance 8 15] {lindex $flop 2}]
set chain_ends [dict create]
foreach inst [concat $heads $tails] {
    dict set chain_ends [$inst getName] 1
}
set flops [lsort -integer -index 1 [lmap flop $flops {
    if {[dict exists $chain_ends [[lindex $flop 2] getName]]} {
        continue
    }
    lrange $flop 0 2
}]]

# Net on a pin, made when the pin has none
proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Tie cell left without loads
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# Chains
# A chain runs from scan_in through its head flop into its shard, then
# through the top's flops of one slice and its tail flop to scan_out. The
# flops are cut by height into eight slices of equal count, and the slices
# from south to north follow the shards row by row, west then east, so that
# a chain leaves its shard into flops nearby. In a slice the chain runs down
# the west strip and then down the spine in 10 um bands, turning at the band
# ends.
set band [ord::microns_to_dbu 10.0]
set slice_size [expr {int(ceil([llength $flops] / 8.0))}]
set shard_order {0 4 1 5 2 6 3 7}
for {set slice 0} {$slice < 8} {incr slice} {
    set index [lindex $shard_order $slice]
    set members [lrange $flops [expr {$slice * $slice_size}] [expr {($slice + 1) * $slice_size - 1}]]

    set strip {}
    set spine {}
    foreach flop $members {
        lassign $flop x y inst
        if {$x < $spine_west} {
            lappend strip [list $y $inst]
        } else {
            set row [expr {$y / $band}]
            lappend spine [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
    }
    set order [lmap flop [lsort -integer -decreasing -index 0 $strip] {lindex $flop 1}]
    lappend order {*}[lmap flop [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $spine]] {lindex $flop 2}]
    lappend order [lindex $tails $index]
    set shard [dict get $shards $index]

    # Head flop, then the shard's input in place of its tie cell
    set head [lindex $heads $index]
    set head_input [$head findITerm SI]
    $head_input disconnect
    $head_input connect [pin_net $block [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
    set shard_input [$shard findITerm scan_in]
    set tie_net [$shard_input getNet]
    $shard_input disconnect
    $shard_input connect [pin_net $block [$head findITerm QN] "scan_chain_[$head getId]"]
    drop_tie $tie_net

    set previous [pin_net $block [$shard findITerm scan_out] "shard_scan_out\[$index\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [pin_net $block [$inst findITerm QN] "scan_chain_[$inst getId]"]
    }

    # The port leaves its tie cell for the tail flop.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    drop_tie $tie_net
    puts "scan_stitch.tcl: chain $index, u_shard$index and [expr {[llength $order] + 1}] flops"
}
