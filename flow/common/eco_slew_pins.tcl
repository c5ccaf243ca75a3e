# Input and output pins slower than ECO_VT_SLEW_PS at the slow corner, as
# {name slew} pairs, from a violator listing written to REPORTS_DIR/NAME
proc slow_pin_listing {name} {
    set_max_transition $::env(ECO_VT_SLEW_PS) [current_design]
    set listing $::env(REPORTS_DIR)/$name
    report_check_types -max_slew -violators > $listing
    set_max_transition 1e6 [current_design]
    set report [open $listing]
    set pins {}
    foreach line [split [read $report] \n] {
        if {[string match "*(VIOLATED)" $line]} {
            lappend pins [list [lindex $line 0] [lindex $line 2]]
        }
    }
    close $report
    return $pins
}

# Buffers half-way along the wires that the slew repair leaves
# repair_design buffers a net whose driver is too weak, but left the long
# two-pin nets of the kit top's repair chains, whose pins read over the
# limit at the far end of a resistive wire: in run top_kit3,
# u_port2/_1270_/A read 330 ps at SS from an SLVT BUFx3 118 um away, where
# the Vt stage can do no more. Every input pin slower than ECO_VT_SLEW_PS at
# the slow corner gets a buffer of ECO_SLEW_PIN_CELL half-way between its
# driver and itself, which halves each wire's length. A pin on a net of
# several loads keeps its net's other loads on the driver's side.
# A clock pin whose driver lies across a shard gets a buffer of its driver's
# cell at the middle of the shortest path round the shards instead, since
# the straight middle lies over the shard: in run release1's kit build,
# wire23846/A of a clock branch to one reset register read 352 ps at SS at
# the end of 276 um from a BUFx24 that the kit's capacitance had left with
# no larger size. With ECO_SLEW_PIN_ROUND = 1 every pin whose driver lies
# across a shard gets its buffer there too, of ECO_SLEW_PIN_CELL on a data
# net.
proc eco_slew_pins {} {
    set block [ord::get_db_block]
    if {[[ord::get_db] findMaster $::env(ECO_SLEW_PIN_CELL)] eq "NULL"} {
        error "eco_slew_pins: no cell $::env(ECO_SLEW_PIN_CELL)"
    }
    set loads [slow_pin_listing 5_4_eco_slew_pins.rpt]
    set inserted 0
    foreach entry $loads {
        lassign $entry name slew
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            puts "eco_slew_pins: $name $slew ps is a driver pin, left"
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} {
            puts "eco_slew_pins: $name $slew ps has no driving pin (a port), left"
            continue
        }
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [$driver_inst getLocation] xa ya
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] xb yb
        set x [ord::dbu_to_microns [expr {($xa + $xb) / 2}]]
        set y [ord::dbu_to_microns [expr {($ya + $yb) / 2}]]
        set cell $::env(ECO_SLEW_PIN_CELL)
        set net [[sta::sta_to_db_pin $pin] getNet]
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set round [expr {$clock || ([info exists ::env(ECO_SLEW_PIN_ROUND)] && $::env(ECO_SLEW_PIN_ROUND))}]
        if {$round && [line_meets_block $block $xa $ya $xb $yb]} {
            set middle [reroot_middle $block $xa $ya $xb $yb]
            if {$middle eq ""} {
                puts "eco_slew_pins: $name $slew ps on net [$net getName]: no path round the blocks, left"
                continue
            }
            lassign $middle x y
            if {$clock} {
                set cell [[$driver_inst getMaster] getName]
            }
        }
        set buffer_name "slewpin_$inserted"
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts [format "eco_slew_pins: %s %s ps, driven by %s: %s %s at (%.1f, %.1f)" \
            $name $slew [get_full_name $driver] $cell $buffer_name $x $y]
        incr inserted
    }
    puts "eco_slew_pins: $inserted buffers inserted"
    return $inserted
}

# Drivers of slow pins across a shard
# A buffer half-way can't stand over a shard, and repair_design put another
# small buffer beside the driver, whose new net its estimate timed as met:
# in run release1, wire34292/A read 741 ps at SS at the end of a 139 um
# crossing of a shard row from a BUFx2 (55.7 fF routed), and 885 ps after
# the fifth round had added a second BUFx2 beside the first. Before the
# repair, each buffer that drives an input pin slower than ECO_VT_SLEW_PS on
# the extraction, across a block that the line between them meets, takes
# ECO_SLEW_DRIVER_CELL in its flavour (ECO_SLEW_DRIVERS = 1). Clock nets are
# left to eco_slew_pins, because their drivers are sized for the tree and
# may be larger than that cell (a BUFx24 in run release1's kit build).
proc line_meets_block {block xa ya xb yb} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set step 1} {$step < 16} {incr step} {
            set x [expr {$xa + ($xb - $xa) * $step / 16}]
            set y [expr {$ya + ($yb - $ya) * $step / 16}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc eco_slew_drivers {} {
    set block [ord::get_db_block]
    set resized [dict create]
    foreach entry [slow_pin_listing 5_4_eco_slew_drivers.rpt] {
        lassign $entry name slew
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} {
            continue
        }
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set old [[$driver_inst getMaster] getName]
        if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
            continue
        }
        if {[dict exists $resized [$driver_inst getName]] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(SL|L|R)$} $old -> flavour]} {
            continue
        }
        lassign [$driver_inst getLocation] xa ya
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] xb yb
        if {![line_meets_block $block $xa $ya $xb $yb]} {
            continue
        }
        set new "[lindex [split $::env(ECO_SLEW_DRIVER_CELL) _] 0]_ASAP7_75t_$flavour"
        set master [[ord::get_db] findMaster $new]
        if {$master eq "NULL" || $new eq $old} {
            continue
        }
        $driver_inst swapMaster $master
        dict set resized [$driver_inst getName] 1
        puts [format "eco_slew_drivers: %s %s ps across a block, driven by %s: %s -> %s" \
            $name $slew [$driver_inst getName] $old $new]
    }
    puts "eco_slew_drivers: [dict size $resized] drivers resized"
    return [dict size $resized]
}

# Buffer chains that cross a shard, built again along the channels
# Placement's repair buffered the scan-enable tree on straight lines, and a
# chain of single-load buffers took one branch from the row channel at
# y = 313 um 139 um north over a shard row, east to the spine and back west
# to the west edge strip: in run release1, wire34292/A read 741 ps at SS
# (fourth round) and 547 ps with a BUFx12f driver (sixth round), since a
# buffer can't stand over the shard and the wire routed round it is about
# 55 fF and 9.5 kOhm. With ECO_SLEW_REROOT = 1, each input pin slower than
# ECO_VT_SLEW_PS on the extraction whose driver lies across a block, on a
# chain of buffers that each drive one buffer, loses that chain: its last
# loads go back on the net that fed the chain, and a new chain of
# ECO_SLEW_REROOT_CELL buffers, one each ECO_SLEW_REROOT_STEP um, follows the
# shortest path round the blocks (a search on a 2 um grid that keeps
# ECO_SLEW_REROOT_MARGIN um off each block) to the point that is nearest to
# the chain's source and its last loads together. A chain on a clock net is
# left, since its buffers are the clock tree's: in run release1's kit build
# this step took out a tree buffer and two below it on the branch to one
# reset register, which the kit build must keep.
proc reroot_free_grid {block margin} {
    set die [$block getDieArea]
    set pitch [ord::microns_to_dbu 2.0]
    set nx [expr {([$die xMax] - [$die xMin]) / $pitch}]
    set ny [expr {([$die yMax] - [$die yMin]) / $pitch}]
    set grid [dict create nx $nx ny $ny pitch $pitch x0 [$die xMin] y0 [$die yMin]]
    set gap [ord::microns_to_dbu $margin]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set i0 [expr {max(0, ([$box xMin] - $gap - [$die xMin]) / $pitch)}]
        set i1 [expr {min($nx - 1, ([$box xMax] + $gap - [$die xMin]) / $pitch)}]
        set j0 [expr {max(0, ([$box yMin] - $gap - [$die yMin]) / $pitch)}]
        set j1 [expr {min($ny - 1, ([$box yMax] + $gap - [$die yMin]) / $pitch)}]
        lappend blocked [list $i0 $i1 $j0 $j1]
    }
    dict set grid blocked $blocked
    return $grid
}

proc reroot_cell {grid x y} {
    set i [expr {min([dict get $grid nx] - 1, max(0, ($x - [dict get $grid x0]) / [dict get $grid pitch]))}]
    set j [expr {min([dict get $grid ny] - 1, max(0, ($y - [dict get $grid y0]) / [dict get $grid pitch]))}]
    return [list $i $j]
}

proc reroot_is_free {grid i j} {
    foreach box [dict get $grid blocked] {
        lassign $box i0 i1 j0 j1
        if {$i >= $i0 && $i <= $i1 && $j >= $j0 && $j <= $j1} {
            return 0
        }
    }
    return 1
}

# Breadth-first distances (in grid steps) from a cell over the free cells;
# the start cell may lie in a block's margin (a pin at its edge). Returns a
# dict of distance and parent arrays, keyed by j * nx + i.
proc reroot_search {grid start} {
    set nx [dict get $grid nx]
    set ny [dict get $grid ny]
    if {![info exists ::reroot_free_cache] || $::reroot_free_cache_key ne [dict get $grid blocked]} {
        set ::reroot_free_cache [lrepeat [expr {$nx * $ny}] 1]
        foreach box [dict get $grid blocked] {
            lassign $box i0 i1 j0 j1
            for {set j $j0} {$j <= $j1} {incr j} {
                for {set i $i0} {$i <= $i1} {incr i} {
                    lset ::reroot_free_cache [expr {$j * $nx + $i}] 0
                }
            }
        }
        set ::reroot_free_cache_key [dict get $grid blocked]
    }
    set free $::reroot_free_cache
    lassign $start si sj
    set s [expr {$sj * $nx + $si}]
    set dist [lrepeat [expr {$nx * $ny}] -1]
    set parent [lrepeat [expr {$nx * $ny}] -1]
    lset dist $s 0
    set front [list $s]
    set d 0
    while {[llength $front]} {
        incr d
        set next {}
        foreach c $front {
            set i [expr {$c % $nx}]
            set j [expr {$c / $nx}]
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set ii [expr {$i + $di}]
                set jj [expr {$j + $dj}]
                if {$ii < 0 || $jj < 0 || $ii >= $nx || $jj >= $ny} {
                    continue
                }
                set n [expr {$jj * $nx + $ii}]
                if {[lindex $dist $n] >= 0 || ![lindex $free $n]} {
                    continue
                }
                lset dist $n $d
                lset parent $n $c
                lappend next $n
            }
        }
        set front $next
    }
    return [list $dist $parent]
}

# The middle of the shortest path round the blocks between two points, in
# um, or an empty list when there is none. Both ends are searched from, since
# either may lie in a block's margin (a buffer at a shard's edge).
proc reroot_middle {block xa ya xb yb} {
    set grid [reroot_free_grid $block $::env(ECO_SLEW_REROOT_MARGIN)]
    set nx [dict get $grid nx]
    set pitch [dict get $grid pitch]
    lassign [reroot_search $grid [reroot_cell $grid $xa $ya]] dist_a parent_a
    lassign [reroot_search $grid [reroot_cell $grid $xb $yb]] dist_b parent_b
    set best -1
    set best_cost -1
    set n 0
    foreach a $dist_a b $dist_b {
        if {$a >= 0 && $b >= 0 && ($best_cost < 0 || $a + $b < $best_cost)} {
            set best $n
            set best_cost [expr {$a + $b}]
        }
        incr n
    }
    if {$best < 0} {
        return {}
    }
    set path {}
    for {set c $best} {$c >= 0} {set c [lindex $parent_a $c]} {
        set path [linsert $path 0 $c]
    }
    for {set c [lindex $parent_b $best]} {$c >= 0} {set c [lindex $parent_b $c]} {
        lappend path $c
    }
    set c [lindex $path [expr {[llength $path] / 2}]]
    set x [expr {[dict get $grid x0] + ($c % $nx) * $pitch + $pitch / 2}]
    set y [expr {[dict get $grid y0] + ($c / $nx) * $pitch + $pitch / 2}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc reroot_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc reroot_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc reroot_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc reroot_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_slew_reroot {} {
    set block [ord::get_db_block]
    set cell $::env(ECO_SLEW_REROOT_CELL)
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "eco_slew_reroot: no cell $cell"
    }
    set step [ord::microns_to_dbu $::env(ECO_SLEW_REROOT_STEP)]
    set pitch [ord::microns_to_dbu 2.0]
    set slow [slow_pin_listing 5_4_eco_slew_reroot.rpt]

    set grid [reroot_free_grid $block $::env(ECO_SLEW_REROOT_MARGIN)]
    set nx [dict get $grid nx]
    set done [dict create]
    set chains 0
    set added 0
    foreach entry $slow {
        lassign $entry name slew
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $done [$inst getName]] || ![reroot_is_buffer $inst]} {
            continue
        }
        set net [[reroot_input $inst] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco_slew_reroot: $name $slew ps on clock net [$net getName], left"
            continue
        }
        lassign [[$driver getInst] getLocation] xa ya
        lassign [$inst getLocation] xb yb
        if {![line_meets_block $block $xa $ya $xb $yb]} {
            continue
        }
        # The chain: buffers that each drive one load, up from the slow pin
        # to the net that has other loads, and down to the net with several
        # loads or one that isn't a buffer
        set chain [list $inst]
        set up $inst
        while {1} {
            set in_net [[reroot_input $up] getNet]
            set drv [$in_net getFirstOutput]
            if {$drv eq "NULL" || ![reroot_is_buffer [$drv getInst]] || [llength [reroot_loads $in_net]] != 1} {
                break
            }
            set up [$drv getInst]
            set chain [linsert $chain 0 $up]
        }
        set source [[reroot_input $up] getNet]
        set down $inst
        while {1} {
            set out_net [[reroot_output $down] getNet]
            set loads [reroot_loads $out_net]
            if {[llength $loads] != 1 || ![reroot_is_buffer [[lindex $loads 0] getInst]]} {
                break
            }
            set down [[lindex $loads 0] getInst]
            lappend chain $down
        }
        set last_net [[reroot_output $down] getNet]
        set terminals [reroot_loads $last_net]
        if {![llength $terminals] || [$source getFirstOutput] eq "NULL"} {
            continue
        }

        # The point nearest the source and the last loads together
        set src_inst [[$source getFirstOutput] getInst]
        lassign [$src_inst getLocation] sx sy
        lassign [reroot_search $grid [reroot_cell $grid $sx $sy]] dist parent
        set cost $dist
        foreach iterm $terminals {
            lassign [[$iterm getInst] getLocation] tx ty
            set tdist [lindex [reroot_search $grid [reroot_cell $grid $tx $ty]] 0]
            foreach a $cost b $tdist {
                lappend next_cost [expr {$a < 0 || $b < 0 ? -1 : $a + $b}]
            }
            set cost $next_cost
            unset next_cost
        }
        set best -1
        set best_cost -1
        set n 0
        foreach c $cost {
            if {$c >= 0 && ($best_cost < 0 || $c < $best_cost)} {
                set best $n
                set best_cost $c
            }
            incr n
        }
        if {$best < 0} {
            puts "eco_slew_reroot: $name $slew ps: no path round the blocks, left"
            continue
        }
        set path {}
        for {set c $best} {$c >= 0} {set c [lindex $parent $c]} {
            lappend path $c
        }
        # path runs from the meeting point back to the source
        set length [expr {([llength $path] - 1) * $pitch}]
        set points {}
        set k [expr {[llength $path] - 1}]
        for {set at $step} {$at < $length - $step / 3} {incr at $step} {
            lappend points [lindex $path [expr {$k - $at / $pitch}]]
        }
        lappend points $best

        # Old chain out, last loads back on the source
        set old_names {}
        foreach b $chain {
            lappend old_names "[$b getName] [[$b getMaster] getName] [$b getLocation]"
            dict set done [$b getName] 1
        }
        foreach iterm $terminals {
            $iterm disconnect
            $iterm connect $source
        }
        # Their nets go once no pin is left on them, after the whole chain
        set old_nets {}
        foreach b $chain {
            lappend old_nets [[reroot_output $b] getNet]
            foreach iterm [$b getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $b
        }
        foreach net $old_nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }

        # New chain, from the last loads back to the source
        set loads {}
        foreach iterm $terminals {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set where {}
        for {set p [expr {[llength $points] - 1}]} {$p >= 0} {incr p -1} {
            set c [lindex $points $p]
            set x [expr {[dict get $grid x0] + ($c % $nx) * $pitch + $pitch / 2}]
            set y [expr {[dict get $grid y0] + ($c / $nx) * $pitch + $pitch / 2}]
            set buffer_name "reroot${chains}_${p}_"
            insert_buffer -buffer_cell $cell -load_pins $loads \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            # The new buffer drives the loads' net. A name pattern would also
            # match an earlier round's buffers of the same name.
            set made_name [[[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst] getName]
            set made [get_cells [string map {[ \\[ ] \\] * \\*} $made_name]]
            set loads [get_pins -of_objects $made -filter "direction==input"]
            lappend where [format "%s (%.1f, %.1f)" [get_full_name $made] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr added
        }
        puts [format "eco_slew_reroot: %s %s ps, chain of %d buffers from %s removed: %s" \
            $name $slew [llength $chain] [$source getName] [join $old_names ", "]]
        puts [format "eco_slew_reroot: %d buffers along a %.1f um path round the blocks to %d loads: %s" \
            [llength $points] [ord::dbu_to_microns $length] [llength $terminals] [join [lreverse $where] ", "]]
        incr chains
    }
    puts "eco_slew_reroot: $chains chains built again, $added buffers"
    return $chains
}
