# Kit update as an ECO on the routed database

source [file join [file dirname [info script]] eco_load.tcl]

# Banned cells
set banned [dict create]
set listing [open $::env(KIT_BANNED_CELLS)]
foreach line [split [read $listing] \n] {
    set cell [string trim [lindex [split $line #] 0]]
    if {$cell ne ""} {
        dict set banned $cell 1
    }
}
close $listing

# Cells by family, drive and flavour
# DONT_USE_CELLS holds the flow's list and the banned cells, so a cell that
# none of its patterns matches is allowed.
proc allowed {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return [expr {[get_lib_cells -quiet */$name] ne ""}]
}

proc cell_name {name} {
    if {![regexp {^([A-Z]+[0-9]*)x([0-9]*p?[0-9]+)([a-z]*)_(ASAP7_75t_[A-Z]+)$} $name -> family drive variant flavour]} {
        return {}
    }
    set value [string map {p .} [expr {[string index $drive 0] eq "p" ? "0$drive" : $drive}]]
    return [dict create family $family drive $value variant $variant flavour $flavour]
}

set masters [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set cell [cell_name $name]
        if {$cell ne "" && [allowed $name]} {
            dict set masters $name [dict merge $cell [dict create master $master]]
        }
    }
}

# The allowed cell of a family and flavour with the smallest drive above, or
# from, a given one; plain cells come before variants such as BUFx4f.
proc pick {family flavour drive above} {
    set candidates {}
    foreach {name cell} $::masters {
        set value [dict get $cell drive]
        if {[dict get $cell family] eq $family && [dict get $cell flavour] eq $flavour
            && ($above ? $value > $drive : $value >= $drive)} {
            set variant [expr {[dict get $cell variant] ne ""}]
            lappend candidates [list $name $value $variant [[dict get $cell master] getWidth]]
        }
    }
    if {$candidates eq ""} {
        error "kit_eco: no allowed $family cell in $flavour from drive $drive"
    }
    set candidates [lsort -integer -index 3 $candidates]
    set candidates [lsort -integer -index 2 $candidates]
    return [lindex [lsort -real -index 1 $candidates] 0 0]
}

proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

# Replacement of each banned master
# The smallest drive of INV, BUF, NAND2 and NOR2 takes the next allowed
# drive. A four-input AOI or OAI takes the AO or OA of the same inputs with
# an inverter on its output, both of the same flavour.
set replacements [dict create]
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $banned $old] || [dict exists $replacements $old]} {
        continue
    }
    set cell [cell_name $old]
    if {$cell eq ""} {
        error "kit_eco: no family and drive are read from $old"
    }
    set family [dict get $cell family]
    set flavour [dict get $cell flavour]
    set drive [dict get $cell drive]
    if {$family in {INV BUF NAND2 NOR2}} {
        dict set replacements $old [list "next drive" [pick $family $flavour $drive 1]]
    } elseif {[regexp {^(AO|OA)I([0-9]+)$} $family -> kind inputs]} {
        set gate [pick $kind$inputs $flavour 0 0]
        if {[signal_pins [$inst getMaster]] ne [signal_pins [dict get $masters $gate master]]} {
            error "kit_eco: $old and $gate have different pins"
        }
        dict set replacements $old [list "four inputs" $gate [pick INV $flavour $drive 0]]
    } else {
        error "kit_eco: no rule replaces $old"
    }
}

# Replacement in place
# The AO or OA gate keeps the old instance, its name and its input nets; the
# inverter, named after it, drives the old output net from the right of it.
set replaced [dict create]
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $replacements $old]} {
        continue
    }
    lassign [dict get $replacements $old] rule gate inverter
    set name [$inst getName]
    if {![$inst swapMaster [dict get $masters $gate master]]} {
        error "kit_eco: $name could not take $gate"
    }
    if {$rule eq "four inputs"} {
        set output [$inst findITerm Y]
        set net [$output getNet]
        set inner [odb::dbNet_create $block ${name}_[string tolower [string range $gate 0 1]]]
        $output disconnect
        $output connect $inner
        set inv [odb::dbInst_create $block [dict get $masters $inverter master] ${name}_inv]
        [$inst getModule] addInst $inv
        [$inv findITerm A] connect $inner
        [$inv findITerm Y] connect $net
        lassign [$inst getLocation] x y
        $inv setOrient [$inst getOrient]
        $inv setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $inv setPlacementStatus PLACED
    }
    dict incr replaced "$rule: $old -> [join [lrange [dict get $replacements $old] 1 end] { + }]"
}
set by_rule [dict create]
foreach {change count} $replaced {
    puts "kit_eco: $change, $count cells"
    dict incr by_rule [lindex [split $change :] 0] $count
}
foreach {rule count} $by_rule {
    puts "kit_eco: rule $rule, $count cells replaced"
}
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] eco_repair.tcl]
source [file join [file dirname [info script]] eco_finish.tcl]

# Moved cells for sign-off's frozen placement
# Only cells that were replaced or resized may move, each under the rule
# that changed it, in the names that sign-off prints.
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    set was [dict get $cells_before $name]
    if {[lrange $was 1 end] eq [lrange [cell_signature $inst] 1 end]} {
        continue
    }
    set old [lindex $was 0]
    if {[dict exists $replacements $old]} {
        set group "[lindex [dict get $replacements $old] 0]: $old"
    } elseif {$old ne [[$inst getMaster] getName]} {
        set group "resized by the repair"
    } else {
        error "kit_eco: $name moved with its master unchanged"
    }
    dict lappend moved $group [string map {\\ "" / .} $name]
}
set except [open $::env(REPORTS_DIR)/5_4_kit_eco_except.toml w]
puts $except "\[frozen\]\nexcept = \["
foreach group [lsort [dict keys $moved]] {
    puts $except "    # $group"
    foreach name [lsort [dict get $moved $group]] {
        puts $except "    \"$name\","
    }
}
puts $except "\]"
close $except
