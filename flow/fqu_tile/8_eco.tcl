source flow/common.tcl
source flow/write_layout.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff} {LVT SLVT}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The finish stage's extraction stands for the routed wires, which a change
# of flavour keeps as they are.
set final_base [file rootname $::env(FLOW_IN)]
read_spef -corner ss $final_base.spef
read_spef -corner ff $final_base.spef

# SETUP ECO
# The last setup misses after routing are a picosecond or two. Cells on
# those paths move to SLVT, which shares the LVT footprint and pins, so no
# wire changes.
set slvt_routed 1
set slvt_recover 0
source flow/slvt_swap.tcl

# ECO DATABASE, DEF AND NETLIST
# The change of flavour keeps every wire, so the finish stage's parasitics
# stand for the ECO database too, under its name for the views.
write_layout $::env(FLOW_OUT) 0
file copy -force $final_base.spef [file rootname $::env(FLOW_OUT)].spef

source flow/stage_report.tcl
