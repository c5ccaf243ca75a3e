# mfib scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view and get twice the derate. They are seen
# only when the shards are read flat, since the shard views carry their own.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# scan_en is free under its 2 ns budget, so that its fall before the capture
# edge and its rise after it are timed at 10 ns to every flop's SE pin and
# every clock gate's test enable.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Data ports
set data_inputs [get_ports {req*_valid req*_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset
# rst_n is asynchronous and enters through the two-flop synchronizer, so only
# its wire to the first stage is bounded (900 ps, as in functional mode) and
# hold is not checked.
set_max_delay -ignore_clock_latency 900 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
