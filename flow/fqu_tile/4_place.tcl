source flow/common.tcl

read_db $::env(FLOW_IN)
read_timing_views ss
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
source $rc_script

# The scan enable is left free, so that repair buffers its tree like any
# other high-fanout net rather than taking it as a constant.
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -signal M2-M5 -clock M4-M5

# GLOBAL PLACEMENT
# A first pass without pins places the cells, the pins then move to the
# cells that they serve within their groups, and the timing-driven pass
# places everything again.
set density 0.65
global_placement -skip_io -density $density
source flow/fqu_tile/pins.tcl
global_placement -timing_driven -routability_driven -density $density

# PORT BUFFERS
# Every signal port gets a buffer beside its pin, so that the driver or the
# load outside sees one known cell. Two inputs of the routed tile reached
# logic directly, which sign-off's electrical check refused.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

write_db $::env(FLOW_OUT)

source flow/place_report.tcl
