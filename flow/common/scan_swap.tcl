# Scan flops in place of plain flops, before placement

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap.tcl: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# DFFHQNx<n> to SDFHx<n> of the same Vt
# swapMaster needs equal pin counts, so each flop is rebuilt under its own
# name. Until the chain is stitched after global placement, SI shares the net
# of D, which adds a pin to a net that is already there and moves nothing.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}
foreach flop $flops {
    lassign $flop inst scan_master
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets D]
}

# Flops without a scan twin
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend others "[$inst getName] ($master)"
    }
}
if {[llength $others]} {
    error "scan_swap.tcl: [llength $others] flops have no scan twin: [lrange $others 0 9]"
}
puts "scan_swap.tcl: [llength $flops] flops swapped to SDFH"
