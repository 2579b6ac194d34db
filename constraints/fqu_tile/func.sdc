source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan enable low, which selects D on every scan flop.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The clock pin's driver is left out while the tile's Liberty views are
# written, because a view counts that cell into every one of its arcs.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports clk]
}

# FEEDER AND RETURN PORTS
# The feeder's launch registers and the merge's capture registers sit up to
# 150 um from the tile's pins in the spine band. That wire with its repeaters,
# a register's clock-to-output or setup and the top's logic beside it are
# given 350 ps on each side, which leaves the tile 565 ps of the cycle after
# uncertainty.
set outside [at_mean_arrival clk]
set tile_inputs [get_ports -filter "direction == input" {feed_* ret_* rst_n}]
set tile_outputs [get_ports -filter "direction == output" {feed_* ret_*}]
set_input_delay {*}$outside -max 350 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 350 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
