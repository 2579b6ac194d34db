source flow/common.tcl
source flow/write_layout.tcl

read_db $::env(FLOW_IN)
# RVT serves the hold swap, whose RVT Liberty at FF lacks a few
# combinational groups that the SS one has (STA-1111).
suppress_message STA 1111
read_timing_views {ss ff} {LVT SLVT RVT}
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

# HOLD ECO
# Flat timing across the top reads hold inside a tile worse than the tile
# alone: in run top-enable-copy the walker's shift path into
# remaining[3]/SI read -0.1 ps in tiles 0 and 5 at FF, where the tile
# alone read +1.1 ps. Paths under 6 ps of hold get slower flavours, which
# keep every wire; added cells would need the signal nets routed again,
# which had cost 26 ps of setup on this tile.
set hold_flavour_margin 6.0
set hold_flavour_setup_floor 10.0
set hold_flavour_slew 250.0
source flow/hold_flavour.tcl

# ECO DATABASE, DEF AND NETLIST
# The change of flavour keeps every wire, so the finish stage's parasitics
# stand for the ECO database too, under its name for the views.
write_layout $::env(FLOW_OUT) 0
file copy -force $final_base.spef [file rootname $::env(FLOW_OUT)].spef

set stage_lines [list "slvt swap          $slvt_swapped for setup" "slower flavour     $hold_swapped for hold, $hold_reverted taken back"]
source flow/stage_report.tcl
