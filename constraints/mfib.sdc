# mfib functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 900 [get_ports clk]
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

# Scan shift is off in this mode, which leaves the scan muxes and the test
# enables of the clock gates without paths.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Request ports
set request_inputs [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$outside -max 360 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 405 [get_ports req*_ready]
set_output_delay {*}$outside -min 0 [get_ports req*_ready]

# Result ports
set result_outputs [get_ports {res*_valid res*_data[*]}]
set_output_delay {*}$outside -max 405 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 360 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 405 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Reset
# rst_n is asynchronous and enters through the two-flop synchronizer, so only
# its wire to the first stage is bounded (one period) and hold is not checked.
set_max_delay -ignore_clock_latency 900 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
