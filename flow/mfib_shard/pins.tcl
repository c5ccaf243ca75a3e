# mfib_shard pins, all on the east edge

set block [ord::get_db_block]
set die [$block getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set south [expr {[ord::dbu_to_microns [$die yMin]] + 2.0}]
set north [expr {[ord::dbu_to_microns [$die yMax]] - 2.0}]
set middle [expr {($south + $north) / 2.0}]

# M4 tracks
set track_offset 0.012
set track_pitch 0.048

# Port names of a bus or a single port, lowest bit first
proc port_names {block base} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            return [list $name]
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus eq $base} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "pins.tcl: no port $base"
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Pin order, south to north
# The results, the lane seed and lane 0 lie south of clk and lanes 1 to 3
# north of it, each bus with its bits ascending northward. scan_in and scan_out take the two
# ends of the edge, where the stitched chain starts and ends.
set below {}
foreach base {scan_in result_valid result_pipe result_slot result_data init_done lane_valid lane_seed lane0_data} {
    lappend below {*}[port_names $block $base]
}
set above {}
foreach base {rst_n scan_en lane1_data lane2_data lane3_data scan_out} {
    lappend above {*}[port_names $block $base]
}

set placed [expr {[llength $below] + [llength $above] + 1}]
if {$placed != [llength [$block getBTerms]]} {
    error "pins.tcl: $placed of [llength [$block getBTerms]] ports are in the pin order"
}

# Placement
set gap 1.0
set spans [list \
    $below [list $south [expr {$middle - $gap}]] \
    [list clk] [list $middle $middle] \
    $above [list [expr {$middle + $gap}] $north]]
foreach {names span} $spans {
    lassign $span low high
    set count [llength $names]
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set y [expr {$low + $index * $step}]
        set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer M4 -location [list $east $y] \
            -pin_size {0.240 0.024} -force_to_die_boundary
        incr index
    }
}
puts "pins.tcl: [llength $below] pins below clk, [llength $above] above, on M4 at the east edge"
