# Wire RC of a level, on top of the platform's

source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -layer M3 -resistance 3.6e-2 -capacitance 0.25
set_layer_rc -layer M8 -resistance 8.4e-3
