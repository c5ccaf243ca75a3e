# Scan chain stitched by location, after global placement

set block [ord::get_db_block]
set core [$block getCoreArea]

# Flops in bands
# The chain runs in horizontal bands from the south edge to the north edge,
# turning at the ends of each band. An even number of bands starts and ends
# the chain at the east edge, next to scan_in and scan_out.
set band_target 10.0
set core_height [ord::dbu_to_microns [$core dy]]
set bands [expr {max(2, 2 * round($core_height / (2 * $band_target)))}]
set band_height [expr {[$core dy] / double($bands)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set key [expr {$band % 2 == 0 ? -$x : $x}]
    lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
if {![llength $flops]} {
    error "scan_stitch.tcl: no scan flops"
}

# Port nets
# The placer buffers the ports, so each end of the chain is joined behind
# its port buffer where there is one.
proc port_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set scan_in [$block findBTerm scan_in]
set previous [$scan_in getNet]
if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in]
    $scan_in connect $previous
}
set buffer [port_buffer $previous]
if {$buffer ne "NULL"} {
    set previous [[$buffer findITerm Y] getNet]
}
if {[llength [$previous getITerms]] > ($buffer ne "NULL")} {
    error "scan_stitch.tcl: scan_in already has loads"
}

# Chain
foreach flop $flops {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]"]
        $output connect $previous
    }
}

# scan_out behind a port buffer
# buffer_ports skips scan_out while its tie cell drives it, so the chain end
# gets a buffer of its own at the port. The tie cell goes in either case.
set scan_out [$block findBTerm scan_out]
set port_net [$scan_out getNet]
set buffer [port_buffer $port_net]
if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}
set end [$buffer findITerm A]
set tie_net [$end getNet]
$end disconnect
$end connect $previous
foreach net [list $tie_net $port_net] {
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {![llength [$net getBTerms]] && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "scan_stitch.tcl: one chain of [llength $flops] flops in $bands bands"
