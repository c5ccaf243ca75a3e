# mfib power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and the M5 and M6 straps serve the strip, spine and channels as in the
# shards. M7 runs over the shards as well and the mesh on M8 and M9 carries
# the supply, with the M9 straps as the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

# M7 over the shard columns
# The core's straps sit at 2.0 um (VSS) and 7.4 um (VDD) of each 10.8 um
# period. Over each shard column VSS is added at 5.6 and 9.2 um and VDD at
# 0.2 and 3.8 um, so that a strap of each net lies within 1.8 um of any
# point of a shard's M6 pins. The spine keeps the 10.8 um pitch for its M7
# buses. The added straps are the core grid's, since M7 stripes in the shard
# grid would replace the core's M7 over the shards rather than add to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_shard"} {
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
    }
}
dict for {xmin xmax} $columns {
    set x0 [expr {double($xmin) / $dbu + 0.272}]
    set x1 [expr {double($xmax) / $dbu - 0.272}]
    foreach {net phase} {VSS 5.6 VSS 9.2 VDD 0.2 VDD 3.8} {
        set offset [expr {$phase + 10.8 * ceil(($x0 - $phase) / 10.8)}]
        set count [expr {int(floor(($x1 - $offset) / 10.8)) + 1}]
        add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset $offset \
            -number_of_straps $count -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the deck's cut spacing above M6 (45 nm on V6,
# and the metal rules on V8), so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Shards
# Each shard's supply pins are its M6 straps, which the M7 straps cross.
# Over a shard M8 has a strap of each net every 7.2 um, three times the
# core's, as it carries the shard's current sideways to the M9 straps. The
# core's M8 straps stop at the shard's edge and keep their pitch elsewhere,
# so the spine's M7 buses see no more M8 than before.
define_pdn_grid -name shard -voltage_domains CORE -macro -cells mfib_shard
add_pdn_stripe -grid shard -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 3.6
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid shard -layers {M7 M8}
add_pdn_connect -grid shard -layers {M8 M9} -cut_pitch 0.114
