# mfib pins: pipe buses and clock on the west edge, scan on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]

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

# Pins of a pipe, south to north
proc pipe_names {block pipe} {
    set names {}
    foreach base [list req${pipe}_valid req${pipe}_ready req${pipe}_data res${pipe}_valid res${pipe}_data] {
        lappend names {*}[port_names $block $base]
    }
    return $names
}

# A run of pins along an edge, centred on a point and started on a track
# (M4 and M5 tracks: offset 0.012 um, pitch 0.048 um)
proc place_run {names layer edge centre pitch} {
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set start [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        if {[lindex $edge 0] eq "west"} {
            set location [list [lindex $edge 1] $along]
            set size {0.240 0.024}
        } else {
            set location [list $along [lindex $edge 1]]
            set size {0.024 0.240}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# Row channels of the west column
set west_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_shard" && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        lappend west_rows [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set west_rows [lsort -integer -index 0 $west_rows]
set channel_centres {}
foreach lower [lrange $west_rows 0 end-1] upper [lrange $west_rows 1 end] {
    lappend channel_centres [ord::dbu_to_microns [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]]
}
if {[llength $channel_centres] != 3} {
    error "pins.tcl: expected four shard rows in the west column"
}
lassign $channel_centres first middle third

# West edge
# Each pipe's pins face the channel that its buses cross: pipe 0 the first,
# pipes 1 and 2 the middle one, pipe 3 the third. clk and rst_n sit between
# pipes 1 and 2, at mid-height. Pins use every second M4 track.
set west [list west [ord::dbu_to_microns [$die xMin]]]
set pitch 0.096
place_run [pipe_names $block 0] M4 $west $first $pitch
place_run [concat [pipe_names $block 1] clk rst_n [pipe_names $block 2]] M4 $west $middle $pitch
place_run [pipe_names $block 3] M4 $west $third $pitch

# South edge
# The scan pins sit at the foot of the spine, below the logic they serve,
# 0.96 um apart on M5.
set spine_west [lindex [lsort -integer -index 2 $west_rows] end 2]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_shard" && [$inst getOrient] eq "MY"} {
        set spine_east [expr {min($spine_east, [[$inst getBBox] xMin])}]
    }
}
set spine_centre [ord::dbu_to_microns [expr {($spine_west + $spine_east) / 2}]]
set south [list south [ord::dbu_to_microns [$die yMin]]]
set scan_names [concat [port_names $block scan_in] [port_names $block scan_en] [port_names $block scan_out]]
place_run $scan_names M5 $south $spine_centre 0.96

puts "pins.tcl: pipes 0 to 3 and clk on the west edge, [llength $scan_names] scan pins on the south edge"
