# SCAN PORTS
# The chain ends are budgeted at 40 percent of the period, which gives 377 ps
# in functional mode and 4 ns in shift mode from the one file.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
