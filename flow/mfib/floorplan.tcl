# mfib floorplan: shards and pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Shards by index
set shards {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_shard" && [regexp {^u_shard(\d+)$} [$inst getName] -> index]} {
        lappend shards [list $index $inst]
    }
}
set shards [lsort -integer -index 0 $shards]
if {[lmap pair $shards {lindex $pair 0}] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan.tcl: expected u_shard0 to u_shard7, found [llength $shards] shards"
}
set master [[lindex $shards 0 1] getMaster]
set shard_width [ord::dbu_to_microns [$master getWidth]]
set shard_height [ord::dbu_to_microns [$master getHeight]]

# Two columns of four
# Shards 0 to 3 form the west column, placed R0, and 4 to 7 the east column,
# placed MY, each from south to north. Both columns turn their pin edge to the
# spine between them. The east column is flush with the east edge, and the
# rows stand between equal bands at the north and south ends.
set strip_width $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set band [expr {($die_height - 4 * $shard_height - 3 * $channel) / 2.0}]
set column_x [list $strip_width [expr {$die_width - $shard_width}]]
set column_orientation {R0 MY}
foreach pair $shards {
    lassign $pair index inst
    set column [expr {$index / 4}]
    set row [expr {$index % 4}]
    set x [lindex $column_x $column]
    set y [expr {$band + $row * ($shard_height + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $column_orientation $column]
}
set spine_width [expr {[lindex $column_x 1] - [lindex $column_x 0] - $shard_width}]
puts [format "floorplan.tcl: %.2f x %.2f um, strip %.2f, spine %.2f, channels %.2f, end bands %.2f um" \
    $die_width $die_height $strip_width $spine_width $channel $band]

# Pins
source [file join [file dirname [info script]] pins.tcl]
