source flow/common.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]

# FILL
set fill_cells {}
foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${fill}_ASAP7_75t_L
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# PORT NETS
# An output port's net gets a name of its own. Under the port's name the
# timer takes the net's inner nodes in the extracted parasitics for pins of
# the port and leaves those nets partly annotated.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getName] ne [$bterm getName]} {
    continue
  }
  $net rename [regsub {^([^\[]+)} [$bterm getName] {\1_port}]
}

# A net that bears an instance's name meets the same trouble: the timer
# reads its inner nodes as pins of that instance (STA-1652). The top's
# first routed layout lost two clock nets' parasitics so, which read its
# band's registers' clock 58 ps early at SS.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# FINAL DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches.
set final_base [file rootname $::env(FLOW_OUT)]
write_db $::env(FLOW_OUT)
write_def $final_base.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_base.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same
# parasitics, each with its own read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_base.spef
read_spef -corner ss $final_base.spef
read_spef -corner ff $final_base.spef

source flow/fqu_top/cts_report.tcl
set stage_lines [clock_report]
source flow/stage_report.tcl
