# Utilization of a database: standard cells (fill and decaps aside) and
# macros over the core area. With UTIL_BLOCK_ODB, the instances of that
# hardened block are also opened up into its own cells and macros.

# Cell area, core area and the area and count of each macro
proc areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -glob [$master getType] {
            CORE_SPACER {}
            BLOCK* {
                set name [$master getName]
                if {![dict exists $macros $name]} {
                    dict set macros $name {0.0 0}
                }
                lassign [dict get $macros $name] sum count
                dict set macros $name [list [expr {$sum + $area}] [expr {$count + 1}]]
            }
            default {
                set cells [expr {$cells + $area}]
            }
        }
    }
    set core [$block getCoreArea]
    return [list $cells [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] $macros]
}

proc total {macros} {
    set sum 0.0
    dict for {name entry} $macros {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return $sum
}

proc listing {macros} {
    join [lmap {name entry} $macros { format "%d %s" [lindex $entry 1] $name }] ", "
}

read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
set level [$block getName]
lassign [areas $block] cells core macros
puts [format "utilization %s: cells %.1f um2, macros %.1f um2 (%s), core %.1f um2: %.2f%%" $level $cells \
    [total $macros] [listing $macros] $core [expr {100 * ($cells + [total $macros]) / $core}]]

# Flat
if {[info exists ::env(UTIL_BLOCK_ODB)] && $::env(UTIL_BLOCK_ODB) ne ""} {
    set inner_db [odb::dbDatabase_create]
    odb::read_db $inner_db $::env(UTIL_BLOCK_ODB)
    set inner_block [[$inner_db getChip] getBlock]
    set name [$inner_block getName]
    if {![dict exists $macros $name]} {
        error "$level holds no instance of $name"
    }
    lassign [dict get $macros $name] block_area copies
    lassign [areas $inner_block] inner_cells inner_core inner_macros
    set flat_cells [expr {$cells + $copies * $inner_cells}]
    set flat_macros [expr {[total $macros] - $block_area + $copies * [total $inner_macros]}]
    puts [format "utilization %s flat: cells %.1f um2, macros %.1f um2 (%d x %s inside %d %s), core %.1f um2: %.2f%%" \
        $level $flat_cells $flat_macros $copies [listing $inner_macros] $copies $name $core \
        [expr {100 * ($flat_cells + $flat_macros) / $core}]]
}
