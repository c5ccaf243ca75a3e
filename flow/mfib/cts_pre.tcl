# mfib before the clock tree: wire model, shard clock pins, fences

source [file join [file dirname [info script]] .. common cts_pre.tcl]

# Fences off
# The fences have done their work once the port registers are placed. Tree
# and repair buffers join no fence, and with the fences in place the
# legaliser would push them out of every pocket.
set block [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
puts "cts_pre.tcl: [llength $regions] fences removed"
