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
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# Tiles and SRAMs stay where the floorplan put them, and so do the pins.
# The routability mode is left off, because the band routes without
# overflow and the mode doubles the run time.
set density 0.60
global_placement -timing_driven -density $density

# PORT BUFFERS
# Every signal port gets a buffer beside its pin, so that the driver or the
# load outside sees one known cell. Two inputs of the routed tile reached
# logic directly, which sign-off's electrical check refused.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# The ports' own nets stay untouched by repair, which keeps each port
# buffer in place while repair may still size it and buffer its far side.
# In the top's first routed layout, repair had taken out or bypassed the
# buffers of 84 ports after the clock tree, and hold buffers sat on the
# ports' nets. The scan ports follow once the chains are stitched.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk apb_clk}
      || [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  $net setDoNotTouch 1
}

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
