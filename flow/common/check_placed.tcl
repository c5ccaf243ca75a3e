# Placement gate after global placement

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# This stage reads the SDC as the flow rewrote it, where such a constraint
# has already gone. The project's own SDC is therefore read again, in every
# mode, by a separate session on a copy of this database.
set ::env(CHECK_ODB) $::env(OBJECTS_DIR)/check_placed.odb
write_db $::env(CHECK_ODB)
set status [catch {exec $::env(OPENROAD_EXE) -no_init -exit \
    [file join [file dirname [info script]] check_sdc.tcl] 2>@1} output]
set lines [lsearch -all -inline [split $output "\n"] "check_sdc.tcl:*"]
if {$status && ![llength $lines]} {
    set lines [lrange [split $output "\n"] end-9 end]
}
foreach line $lines {
    puts $line
}
if {$status} {
    lappend failures "SDC: the check session failed, see the lines above"
}
file delete $::env(CHECK_ODB)

# Unconstrained endpoints, unclocked registers, ports without delay, loops
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $finding 1 end]
    lappend failures "timing: [lindex $finding 0] [lrange $objects 0 4]"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}

# Macro supply pins on the grid
# Every shape of a macro supply pin must take at least one via of the grid.
foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set vias {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] || [$wire xMin] >= [$box xMax] || [$wire xMax] <= [$box xMin]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    lappend vias [list [$wire yMin] [$wire yMax]]
                }
            }
        }
        set bare 0
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            set reached 0
            foreach via $vias {
                if {[lindex $via 0] < [$rect yMax] && [lindex $via 1] > [$rect yMin]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                incr bare
            }
        }
        if {$bare} {
            lappend failures "supply: $bare shapes of [$inst getName]/[[$iterm getMTerm] getName] take no via from the grid"
        }
    }
}

# Verdict
foreach failure $failures {
    puts "check_placed.tcl: $failure"
}
if {[llength $failures]} {
    error "check_placed.tcl: [llength $failures] findings after global placement"
}
puts "check_placed.tcl: constraints, macros and supplies clean"
