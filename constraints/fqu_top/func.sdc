source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry 10 percent
# each way in place of a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# MODE
# Functional mode holds the scan enable low, which selects D on every scan flop.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# REQUEST AND RESPONSE PORTS
set outside [at_mean_arrival clk]
set sampler_inputs [get_ports {req_valid req_data* req_lane_mask* req_tex* req_gran* resp_ready}]
set sampler_outputs [get_ports {req_ready resp_valid resp_data*}]
set_input_delay {*}$outside -max 380 $sampler_inputs
set_input_delay {*}$outside -min 0 $sampler_inputs
set_output_delay {*}$outside -max 425 $sampler_outputs
set_output_delay {*}$outside -min 0 $sampler_outputs

# APB PORTS
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESET PINS
# Each reset pin is asynchronous and reaches only the first stage of its own
# synchronizer. The bound keeps that wire within one core cycle, and hold is
# not checked because the pin has no clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset.u_sync.stage1/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset.u_sync.stage1/D]

# The APB reset pin, bounded as the core reset pin.
set_max_delay 943 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_pins u_apb_reset.u_sync.stage1/D]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_pins u_apb_reset.u_sync.stage1/D]

# APB TO CORE
# The request enters a two-stage synchronizer in the core domain. The bound
# keeps its wire within one core cycle so that the synchronizer keeps nearly
# a full cycle to resolve, and hold has no meaning between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_cells apb_request] -to [get_pins u_desc_table.u_request_sync.stage1/D]
set_false_path -hold -from [get_cells apb_request] -to [get_pins u_desc_table.u_request_sync.stage1/D]

# The write flag, index and data are held from before the request rises until
# the acknowledge returns, so the table samples them at least two core cycles
# after they settle. The bound of one core cycle keeps that margin.
set held_request [get_cells {apb_request_write apb_request_index* apb_request_data*}]
set table_registers [get_pins {u_desc_table.entry*/D table_response_data*/D}]
set_max_delay 943 -ignore_clock_latency -from $held_request -to $table_registers
set_false_path -hold -from $held_request -to $table_registers

# CORE TO APB
# The acknowledge and the core-in-reset flag each enter a two-stage
# synchronizer in the APB domain, bounded as the request.
set_max_delay 943 -ignore_clock_latency -from [get_cells table_acknowledge] -to [get_pins u_apb.u_acknowledge_sync.stage1/D]
set_false_path -hold -from [get_cells table_acknowledge] -to [get_pins u_apb.u_acknowledge_sync.stage1/D]

# The core-in-reset flag, bounded as the acknowledge.
set_max_delay 943 -ignore_clock_latency -from [get_cells core_reset_n] -to [get_pins u_apb.u_core_reset_sync.stage1/D]
set_false_path -hold -from [get_cells core_reset_n] -to [get_pins u_apb.u_core_reset_sync.stage1/D]

# The read data are held from before the acknowledge rises until the next
# request, so the APB side samples them at least two APB cycles after they
# settle. The bound of one core cycle keeps that margin.
set_max_delay 943 -ignore_clock_latency -from [get_cells table_response_data*] -to [get_pins apb_prdata*/D]
set_false_path -hold -from [get_cells table_response_data*] -to [get_pins apb_prdata*/D]
