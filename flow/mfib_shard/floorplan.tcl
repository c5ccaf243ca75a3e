# mfib_shard SRAM row

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]

# SRAMs by way index
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {(\d+)} [$inst getName] -> way]} {
        error "floorplan.tcl: no way index in [$inst getName]"
    }
    lappend srams [list $way $inst]
}
set srams [lsort -integer -index 0 $srams]
set ways [lmap pair $srams {lindex $pair 0}]
if {[llength $srams] % 2 != 0 || [lsort -unique -integer $ways] ne $ways} {
    error "floorplan.tcl: SRAM way indices $ways are not distinct pairs"
}

# Mirrored pairs
# Each pair turns its pin edges toward a 12 um channel between the two
# SRAMs, where the two way slices are placed. Pairs abut back to back from
# the west edge of the core.
set sram_width [ord::dbu_to_microns [[[lindex $srams 0 1] getMaster] getWidth]]
set channel 12.0
set pair_width [expr {2 * $sram_width + $channel}]
set pair 0
foreach {west east} $srams {
    set x [expr {$core_west + $pair * $pair_width}]
    place_macro -macro_name [[lindex $west 1] getName] -location [list $x $core_south] \
        -orientation MY -exact
    set x [expr {$x + $sram_width + $channel}]
    place_macro -macro_name [[lindex $east 1] getName] -location [list $x $core_south] \
        -orientation R0 -exact
    incr pair
}
puts "floorplan.tcl: [llength $srams] SRAMs in $pair pairs, row [format %.2f [expr {$pair * $pair_width}]] um"
