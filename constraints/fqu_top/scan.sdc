# SCAN PORTS
# Chains 0 to 6 hold clk registers and chain 7 holds apb_clk registers. Each
# chain end is budgeted at 40 percent of its clock's period, so that one file
# serves both modes.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $core_scan_budget $core_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk] -max $core_scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_scan_out

set apb_scan_budget [expr {0.4 * [get_property [get_clocks apb_clk] period]}]
set_input_delay {*}[at_mean_arrival apb_clk] -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival apb_clk] -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_out[7]}]
