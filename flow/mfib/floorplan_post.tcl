# After the floorplan: scan flops, then the fences that hold their places

source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] regions.tcl]
