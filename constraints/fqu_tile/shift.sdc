source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high, which selects SI on every scan flop.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# FEEDER AND RETURN PORTS
set outside [at_mean_arrival clk]
set tile_inputs [get_ports -filter "direction == input" {feed_* ret_* rst_n}]
set tile_outputs [get_ports -filter "direction == output" {feed_* ret_*}]
set_input_delay {*}$outside -max 350 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 350 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
