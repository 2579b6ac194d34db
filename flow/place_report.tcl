# PLACEMENT REPORT
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set report_name [file rootname $::env(FLOW_OUT)].rpt
set report [open $report_name w]
puts $report "level              $level"
puts $report [format "setup WNS (ss)     %.1f ps" [worst_slack -max]]
puts $report [format "setup TNS (ss)     %.1f ps" [total_negative_slack -max]]
puts $report "cells              $cell_count"
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "macro area         %.1f um2" $macro_area]
puts $report [format "core               %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "utilization        %.1f %%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    puts $report [format "macro              %-40s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] [$inst getOrient]]
  }
}

# CONGESTION
# Global routing runs after the database is written, so that its guides
# stay out of the checkpoint and only its overflow is kept.
tee -variable route_log {global_route -allow_congestion -congestion_iterations 10 -verbose}
set overflow unknown
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
puts $report "routing overflow   $overflow"

# PICTURE
# Cells are coloured by the unit whose name they carry. Only registers keep
# their unit's name through synthesis, so logic stays grey.
set boxes_name [file rootname $::env(FLOW_OUT)].boxes
set boxes [open $boxes_name w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set group logic
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^\\?((?:g_[^.]+\.)*u_[^./]+)[./]} [$inst getName] -> unit]} {
    set group [string map {\\ {}} $unit]
  }
  set box [$inst getBBox]
  puts $boxes "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
puts $report [exec -ignorestderr python3 flow/place_picture.py $boxes_name [file rootname $::env(FLOW_OUT)].png]

close $report
puts [exec cat $report_name]
