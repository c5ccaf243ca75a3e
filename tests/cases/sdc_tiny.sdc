# Constraints of the read-back test's small design (ps, fF)
source /opt/signoff/sdc.tcl

create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 360 [get_ports din]
set_input_delay {*}$outside -min 0 [get_ports din]
set_output_delay {*}$outside -max 405 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]
