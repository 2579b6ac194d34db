source flow/common.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff} {LVT SLVT}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
source $rc_script
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# PARASITICS
# Repair reads the finish stage's extraction. Global routing had estimated
# the long nets from the far tiles into the merge slots at half their
# extracted load, and 384 pins of the finished top were over the slew limit.
set final_base [file rootname $::env(FLOW_IN)]
read_spef -corner ss $final_base.spef
read_spef -corner ff $final_base.spef

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 8
set slvt_routed 1
set slvt_recover 0
source flow/slvt_swap.tcl
detailed_placement
check_placement -verbose

# REROUTE
# Every net of a new, moved or resized cell gets new guides.
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file [file rootname $::env(FLOW_OUT)]_congestion.rpt

# With only the changed nets unrouted, the router stopped on a pin of an
# untouched register that had no access point left (DRT-1231). Every
# signal net is therefore routed again along its guides. The clock nets
# keep their wires unless the ECO changed them: routed again, they had
# moved the port registers' clock up to 65 ps from the registers' mean.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set eco_base [file rootname $::env(FLOW_OUT)]
detailed_route -output_drc ${eco_base}_drc.rpt -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# FILL
# The SLVT cells need fill of their own flavour beside them.
set fill_cells {}
foreach flavour {L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# New nets may bear an instance's name, which the timer would misread in
# the parasitics (STA-1652).
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# ECO DATABASE, DEF, NETLIST AND PARASITICS
write_db $::env(FLOW_OUT)
write_def $eco_base.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_base.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_base.spef
read_spef -corner ss $eco_base.spef
read_spef -corner ff $eco_base.spef

# The report reads the functional mode, as the finish stage's does.
set_case_analysis 0 [get_ports scan_en]
source flow/fqu_top/cts_report.tcl
set stage_lines [list "router DRC         $drc_count" "rerouted nets      [dict size $rerouted]"]
lappend stage_lines {*}[clock_report]
source flow/stage_report.tcl
