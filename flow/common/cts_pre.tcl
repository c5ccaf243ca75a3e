# Before the clock tree: wire model and macro clock pins

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where a wire has 19.
set_wire_rc -clock -layer M5

# Macro clock pins off the clock net
# The tree builder would give the SRAMs and shards a macro tree of their own,
# clocked well ahead of the flops, and hold repair would then buffer every
# macro input. The pins are taken off here and hung on the register tree
# after it is built. ORFS sources hooks inside a procedure, hence the global.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend ::macro_clock_pins $pin
}
puts "cts_pre.tcl: [llength $::macro_clock_pins] macro clock pins taken off the tree"
