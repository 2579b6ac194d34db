source flow/common.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff}
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
source $rc_script

# The platform estimates clock wires at 51 ohm/um, close to M2. The tree
# runs on M5, which has 19.
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M4-M5

# SCAN CHAINS
source flow/scan_stitch.tcl

# CLOCK TREE
# Dummy loads are left out, because the tree builder picks them from every
# loaded corner and stops on a fast-corner cell that has no master.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# SDC finds once the tree is built.
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
unset_case_analysis [get_ports scan_en]

# REPAIR
# Both corners are repaired, setup at SS and hold at FF above all. The
# hold margin of 10 ps covers the few picoseconds by which a tile's hold
# reads worse in flat timing of the top than alone, and the 8 ps that the
# extracted wires took from the estimate in the trial run. Setup keeps
# 10 ps for the routes.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(FLOW_OUT)

set stage_lines [lmap {chain length} $chain_lengths {format "scan chain %d       %d flops" $chain $length}]
source flow/stage_report.tcl
