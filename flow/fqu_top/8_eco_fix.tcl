source flow/common.tcl
source flow/write_layout.tcl
# LAST MISSES ON THE ECO'S EXTRACTION
# A third session on the ECO's database, after the flavour session. The
# ECO repairs on the finish stage's extraction and then routes every
# signal net again, and the flavour session mends what it can without a
# wire. What is left needs a cell and a wire: in build P1 of run
# top-east-pair two endpoints missed hold at FF after the flavour session
# (-5.4 ps on a scan hop from a slot key register that was already RVT,
# with no cell between, and -2.3 ps), and the port buffer input263, an
# SLVT BUFx2, drove 33 fF of wire up a channel to 322.7 ps of slew at SS
# (limit 320 ps). Sign-off read the same three. Here they are repaired on
# the ECO's own extraction, and only the nets of new, moved or resized
# cells are routed again, so that every other wire, and its extraction,
# stays as sign-off will read it.
read_db $::env(FLOW_OUT)
suppress_message STA 1111
read_timing_views {ss ff} {LVT SLVT RVT}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $rc_script
source flow/fqu_top/layer_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set eco_base [file rootname $::env(FLOW_OUT)]
read_spef -corner ss $eco_base.spef
read_spef -corner ff $eco_base.spef
# Both modes are timed at once, as in the ECO: the scan hop above missed in
# the shift mode too.
unset_case_analysis [get_ports scan_en]

source flow/eco_route.tcl
set block [ord::get_db_block]
set before [eco_snapshot]
set fix_setup_before [worst_slack -max -scene ss]
set fix_hold_before [worst_slack -min]
tee -quiet -variable fix_slews {report_check_types -max_slew -max_capacitance -violators}
set fix_slew_before [regexp -all -line {\(VIOLATED\)} $fix_slews]

# REPAIR
# Slew and load to 10% of their limits: the ECO's extraction stands for
# every wire that is kept, but a new wire beside an old one adds to its
# coupling. On a copy of build P1's ECO database, repair with no margin
# mended the net over its limit, and the wire then routed beside it up
# the same channel took the port buffer net next to it from 39.7 to
# 42.3 fF of wire and over the limit (337.7 ps). Hold to 4 ps, which
# covers the new cells that legalisation moves a few sites. Setup is only
# read: the flavour session left it at +1.2 ps in build P1, and a hold
# buffer on a path that setup needs would show in the report below.
remove_fillers
global_route -start_incremental -resistance_aware
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 4

# LEGALISATION AND NEW GUIDES
eco_legalize $before
lassign [eco_unroute_changed $before] fix_changed fix_rerouted
puts "eco fix: $fix_changed cells changed, $fix_rerouted nets with new guides"
global_route -end_incremental -resistance_aware -congestion_report_file ${eco_base}_fix_congestion.rpt

# The router completes the nets that lost their wires and keeps the rest.
# In run release-1.0.1-attempt a route of the changed nets alone stopped
# on a pin that the wires kept had left without access (DRT-1231); should
# that happen, every signal net is routed again, as in the ECO.
set fix_full_route 0
if {[catch {detailed_route -output_drc ${eco_base}_fix_drc.rpt -verbose 1} message]} {
  puts "eco fix: routing the changed nets stopped ($message); every signal net is routed again"
  set fix_full_route 1
  eco_unroute_signals
  detailed_route -output_drc ${eco_base}_fix_drc.rpt -verbose 1
}
set fix_drc [drt::detailed_route_num_drvs]

# Fill of the three flavours: the flavour session's RVT cells need RVT
# fill beside them (DPL-0050), where the ECO's fill has two.
set fix_fill_cells {}
foreach flavour {L SL R} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fix_fill_cells ${fill}_ASAP7_75t_$flavour
  }
}
filler_placement $fix_fill_cells
check_placement -verbose
global_connect
write_layout $::env(FLOW_OUT) 1

# REPORT
# The lines of the ECO and flavour sessions are kept.
tee -quiet -variable fix_slews {report_check_types -max_slew -max_capacitance -violators}
set fix_slew_after [regexp -all -line {\(VIOLATED\)} $fix_slews]
set fix_hold_after [worst_slack -min]
set channel [open $eco_base.rpt]
set stage_lines {}
set keep 0
foreach line [split [read $channel] "\n"] {
  if {[string match "cell area*" $line]} {
    set keep 1
    continue
  }
  if {$keep && $line eq ""} {
    break
  }
  if {$keep} {
    lappend stage_lines $line
  }
}
close $channel
lappend stage_lines "last fix           $fix_changed cells changed, $fix_rerouted nets with new guides, router DRC $fix_drc[expr {$fix_full_route ? ", every signal net routed again" : ""}]"
lappend stage_lines [format "last fix hold      %.1f -> %.1f ps (both modes), slew and load violations %d -> %d, setup SS before %.1f ps" \
  $fix_hold_before $fix_hold_after $fix_slew_before $fix_slew_after $fix_setup_before]
set_case_analysis 0 [get_ports scan_en]
source flow/stage_report.tcl
if {$fix_drc != 0} {
  error "eco fix: $fix_drc router violations"
}
