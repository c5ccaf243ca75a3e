# mfib_shard power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the supply pins of the partition. The top reaches them
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch is an eighth of the SRAM pair width (45.44 um), so every way
# slice channel has a strap pair near each end of its rows. At a 5.4 um
# pitch some channels had a single pair in the middle, and clock buffers at
# the row ends dropped 6 mV through 4 um of M1 and M2 rail.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.68 -offset 2.88
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 stripes across the whole macro. The M5 straps of
# the core grid run over them and take vias down to every stripe.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}
