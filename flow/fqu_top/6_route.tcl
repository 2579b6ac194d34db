source flow/common.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
source $rc_script

# The platform's layer values, fitted to other designs, estimated the
# routed top's setup at -12.3 ps and 87 slew misses where its extraction
# gave -52.3 ps and 385. With values fitted to the top's own extraction
# the same routes gave -37.2 ps and 354.
source flow/fqu_top/layer_rc.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# Signals route up to M7, over the tiles on M6 and M7. M8 and M9 carry
# the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A report of the worst paths and the clock at a point of the stage, so
# that a run can be judged at global route while detailed routing goes on.
# It informs and decides nothing: an error in it is written into the
# report and the log, and the stage goes on.
proc route_paths_report {file_name} {
  if {[catch {route_paths_write $file_name} message]} {
    puts "route: paths report $file_name failed: $message"
    set report [open $file_name a]
    puts $report "REPORT FAILED: $message"
    close $report
  }
}
proc route_paths_write {file_name} {
  set report [open $file_name w]
  foreach {kind scene} {max ss min ss min ff} {
    tee -quiet -variable paths [list report_checks -path_delay $kind -scenes $scene -group_path_count 10 -format end]
    puts $report "worst $kind paths ($scene)\n$paths"
    tee -quiet -variable paths [list report_checks -path_delay $kind -scenes $scene -format full_clock_expanded -fields {fanout slew cap} -digits 1]
    puts $report "worst $kind path ($scene)\n$paths"
  }
  tee -quiet -variable slews {report_check_types -max_slew -max_capacitance -violators}
  puts $report "slew and load\n$slews"
  puts $report [join [clock_report] "\n"]
  close $report
}
source flow/fqu_top/cts_report.tcl

# CLOCK TRIM ON GLOBAL ROUTES
# Global routes agree with extraction on the clock within about 10 ps, the
# tree stage's placement estimates did not (record top-route-clock).
source flow/fqu_top/cts_clock_trim.tcl
set route_trim_bound 20.0
set route_trim_step 18.0

# GLOBAL ROUTE
# Overflow stops the stage here, and the congestion report holds the map.
set stage_base [file rootname $::env(FLOW_OUT)]
# Layers are assigned by resistance, so that long nets take the upper
# layers. Each global_route call sets the mode afresh, so the incremental
# sessions of the repairs below ask for it too: without it there, the nets
# that repair changed were routed on long low-layer runs, and the loop read
# -620.4 ps after repair where it had read -56.0 ps before (run
# top-record-loop, build R2). Without it, on build L2's clock tree database, global routing took
# clock nets round the wave buffer's SRAMs on M4 and the record loop's nets
# over long M2 and M3 runs: setup -234.6 ps at SS and hold -117.3 ps at FF,
# against -72.7 ps and -19.4 ps with it on the same database.
pin_access
tee -variable route_log [list global_route -resistance_aware -congestion_iterations 50 -congestion_report_file ${stage_base}_congestion.rpt -verbose]

estimate_parasitics -global_routing
route_paths_report ${stage_base}_paths_routed.rpt
lassign [port_clock_trim $route_trim_bound $route_trim_step 6 1 route] trim_added trim_removed
puts "route clock trim: $trim_added buffers added, $trim_removed removed"
route_paths_report ${stage_base}_paths_trimmed.rpt

# REPAIR ON ROUTES
# The long nets from the far tiles into the merge slots cross the band on
# M2 to M6 as congestion allows, and a net's layers change between rounds
# of global routing and again in detailed routing. Slew and load are
# therefore repaired to four fifths of their limits.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file ${stage_base}_congestion_design.rpt

# The margins are those of the clock tree stage, with 5 ps of setup margin
# against the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file ${stage_base}_congestion_timing.rpt

# Hold buffers and their legalisation change nets that setup repair had
# sized for, and the incremental routes of those nets are new: in build R3
# of run top-record-loop the record loop stood at -28.3 ps after setup
# repair and at -81.4 ps after hold repair and its routes, behind an AO21x1
# left driving 11.5 fF. Setup is repaired once more on the final routes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file ${stage_base}_congestion_final.rpt

# A run that misses setup by more than a quarter of the period stops
# before detailed routing. With layer values fitted to the top's own
# extraction the estimate here stands near sign-off's, and the ECO repairs
# setup by size and flavour on the extracted wires. At 5% the stop would
# have ended a run that stood at -225.9 ps after setup repair, on a tile's
# scan output net that global routing took over 233 um, mostly M7, between
# pins 90 um apart.
estimate_parasitics -global_routing
route_paths_report ${stage_base}_paths_repaired.rpt
set setup_slack [worst_slack -max -scene ss]
if {$setup_slack < -236} {
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded
  error [format "route: setup WNS %.1f ps at SS after global routing" $setup_slack]
}

# DETAILED ROUTE
# The router's markers are written after every pass, so that a run which
# is stopped before it converges still leaves a map of where they stand.
detailed_route -output_drc ${stage_base}_drc.rpt -drc_report_iter_step 1 -verbose 1
set drc_count [drt::detailed_route_num_drvs]

write_db $::env(FLOW_OUT)

# REPORT
set overflow unknown
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
set stage_lines [list \
  "routing overflow   $overflow" \
  "clock trim         $trim_added added, $trim_removed removed" \
  "router DRC         $drc_count"]
estimate_parasitics -global_routing
lappend stage_lines {*}[clock_report]
source flow/stage_report.tcl
