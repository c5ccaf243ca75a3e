# mfib_shard constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names the mode (func or shift). The flow names none and leaves
# scan_en free, so that one pass times and repairs the paths of both modes.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
set period [dict get {func 900 shift 10000 flow 900} $sdc_mode]

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Functional mode runs with scan_en low, so the scan inputs of the flops and
# the test enables of the clock gates carry no functional path.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves scan_en free under its 2 ns budget, so that its fall
# before the capture edge and its rise after it are timed at 10 ns to every
# flop's SE pin and every clock gate's test enable.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Fanout in the flow
# Each queue entry's lane select drives its 94 word bits, and one driver
# of such a net (75 loads spread over the queue) gave 121 ps of wire delay
# and a 365 ps slew at its far load, 75 ps short of setup at SS (run
# release1). The repair builds a tree for every net of more loads.
if {$sdc_mode eq "flow"} {
    set_max_fanout 24 [current_design]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [dict get {func 300 shift 2000 flow 300} $sdc_mode]
set at_mean [at_mean_arrival clk]

# Lanes, reset and scan inputs
set_input_delay {*}$at_mean -max $outside [all_inputs -no_clocks]
set_input_delay {*}$at_mean -min 0 [all_inputs -no_clocks]

# Results, init_done and scan output
set_output_delay {*}$at_mean -max $outside [all_outputs]
set_output_delay {*}$at_mean -min 0 [all_outputs]
