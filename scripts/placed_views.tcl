# Netlist and estimated parasitics of a placed database, for timing the top
# flat before it has a routed netlist and an extraction

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
write_verilog $::env(VIEW_NETLIST)

# Placement parasitics
source $::env(VIEW_RC_TCL)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
