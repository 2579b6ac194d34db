source flow/common.tcl
source flow/write_layout.tcl
source flow/eco_route.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff} {LVT SLVT}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# PARASITICS
# Repair reads the finish stage's extraction.
set final_base [file rootname $::env(FLOW_IN)]
read_spef -corner ss $final_base.spef
read_spef -corner ff $final_base.spef
unset_case_analysis [get_ports scan_en]
set before [eco_snapshot]

# SETUP ECO
# The last setup misses after routing are a picosecond or two. Cells on
# those paths move to SLVT, which shares the LVT footprint and pins.
remove_fillers
global_route -start_incremental
set slvt_routed 1
set slvt_recover 0
source flow/slvt_swap.tcl

# HOLD ECO
# The route stage repairs hold with 10 ps of margin on global routes, and
# the tile of run release-1.0 ended at +1.1 ps at FF on its extraction.
# Flat timing of the whole macro read a shift path inside a tile 1.3 ps
# worse than that (u_tile_0/g_lane_pipe[1].u_walker.remaining[3]/SI,
# -0.2 ps), because the top's clock tree drives the tile's clock pin
# otherwise than the tile's own constraints. Hold is repaired here once
# more on the extracted wires, with 6 ps of margin for that difference.
repair_timing -hold -hold_margin 6

# LEGALISATION AND ROUTING
# The changed cells' nets get new guides. Every signal net is then routed
# again along its guides, and the clock nets keep their wires. With only
# the changed nets unrouted (two hold buffers), the router's first pass
# ended with 465 spacing violations on M1 and M2 across the tile, and its
# next passes took them no lower.
eco_legalize $before
lassign [eco_unroute_changed $before] changed_count rerouted_count
puts "eco: $changed_count cells changed, $rerouted_count nets with new guides"
set eco_base [file rootname $::env(FLOW_OUT)]
global_route -end_incremental -congestion_report_file ${eco_base}_congestion.rpt
eco_unroute_signals
detailed_route -output_drc ${eco_base}_drc.rpt -verbose 1
set drc_count [drt::detailed_route_num_drvs]
eco_fill

# ECO DATABASE, DEF, NETLIST AND PARASITICS
write_layout $::env(FLOW_OUT) 1

# The report reads the functional mode, as the finish stage's does.
set_case_analysis 0 [get_ports scan_en]
set stage_lines [list "router DRC         $drc_count" "changed cells      $changed_count" "nets new guides    $rerouted_count"]
source flow/stage_report.tcl
