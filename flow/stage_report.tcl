# STAGE REPORT
# Setup at SS, hold at both corners, the clock tree and the cell area of
# the database just written. Stages add their own lines in stage_lines.
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}

set report_name [file rootname $::env(FLOW_OUT)].rpt
set report [open $report_name w]
puts $report "level              $level"
puts $report [format "setup WNS (ss)     %.1f ps" [worst_slack -max -scene ss]]
puts $report [format "setup TNS (ss)     %.1f ps" [total_negative_slack -max -scene ss]]
puts $report [format "setup WNS (ff)     %.1f ps" [worst_slack -max -scene ff]]
puts $report [format "hold WNS (ss)      %.1f ps" [worst_slack -min -scene ss]]
puts $report [format "hold WNS (ff)      %.1f ps" [worst_slack -min -scene ff]]
puts $report [format "hold TNS (ff)      %.1f ps" [total_negative_slack -min -scene ff]]
puts $report "cells              $cell_count"
puts $report [format "cell area          %.1f um2" $cell_area]
if {[info exists stage_lines]} {
  foreach line $stage_lines {
    puts $report $line
  }
}

# CLOCKS
foreach corner {ss ff} {
  tee -variable latency [list report_clock_latency -scenes $corner]
  puts $report "\nclock latency ($corner)\n$latency"
}
tee -variable worst {report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout slew cap}}
puts $report "\nworst setup path (ss)\n$worst"
tee -variable worst {report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout slew cap}}
puts $report "\nworst hold path (ff)\n$worst"
close $report
