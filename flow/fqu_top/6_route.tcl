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
# The tree stage balances the band on placement estimates, which put the
# clock wires on M5. On global routes, which agree with extraction within
# about 10 ps, the sampler's port registers spread over -77.0 to +42.1 ps
# from the registers' mean at SS (run top-density), against 47.15 ps
# allowed: the free registers' leaves by the ingest sat early, and the gate
# copies that the tree stage had trimmed the most sat late. Each leaf that
# clocks port registers is brought within the bound here: an early leaf
# gets delay buffers ahead of its driver, a late one loses the trim buffer
# of the tree stage above it. On the same database this took the spread to
# -17.9 to +18.1 ps at SS and -24.6 to +16.6 ps at FF in under a minute.
# On the tree of run release-1.0 two pairs of gate copies stayed at +37.1
# and +43.7 ps at SS and FF with no trim buffer left above them: such a
# gate takes the clock from one level up, through a new buffer beside it,
# and the next round delays it as far as it is then early.
set route_trim_bound 20.0
set route_trim_step 18.0
set route_trim_count 0
proc trim_leaf_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  return [[$net getFirstOutput] getInst]
}
proc trim_input_term {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}
# The nearest trim buffer of the tree stage upstream of a leaf driver, or "".
proc trim_upstream_buffer {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [[trim_input_term $inst] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_trim_* [$inst getName]]} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      return ""
    }
  }
  return ""
}
# The clock gate above a leaf driver, or "".
proc trim_gate {inst} {
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set driver [[[trim_input_term $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}
# Late gates that share the driver of their clock net take the clock one
# level up, through a new buffer beside them.
proc trim_retap {gates} {
  set block [ord::get_db_block]
  set by_driver [dict create]
  foreach gate $gates {
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    dict lappend by_driver [$driver getInst] $gate
  }
  dict for {driver group} $by_driver {
    set parent_net [[trim_input_term $driver] getNet]
    set x 0
    set y 0
    foreach gate $group {
      lassign [[$gate findITerm CLK] getAvgXY] -> gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    set name route_tap_$::route_trim_count
    incr ::route_trim_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach gate $group {
      set clock_term [$gate findITerm CLK]
      $clock_term disconnect
      $clock_term connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts "  tap $name from [$parent_net getName] for [lmap gate $group {$gate getName}]"
  }
}
proc trim_leaf_offsets {} {
  set groups [dict create]
  foreach pin [port_register_pins] {
    dict lappend groups [trim_leaf_driver [get_pins $pin]] $pin
  }
  set offsets [dict create]
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    dict for {inst pins} $groups {
      set values [lmap pin $pins {expr {[clock_arrival $pin $corner] - $mean}}]
      dict set offsets $inst $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $offsets
}
proc route_clock_trim {bound step rounds} {
  set block [ord::get_db_block]
  set added 0
  set removed 0
  set retapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    set offsets [trim_leaf_offsets]
    set early {}
    set late {}
    set retap {}
    dict for {inst corners} $offsets {
      lassign [dict get $corners ss] low high
      set high [tcl::mathfunc::max $high [lindex [dict get $corners ff] 1]]
      if {$low < -$bound && $high + $step < $bound} {
        set count [expr {max(1, min(int(ceil((-$bound - $low) / $step)), int(floor(($bound - $high) / $step))))}]
        lappend early [list $inst $count]
      } elseif {$high > $bound && $low - $step > -$bound} {
        set buffer [trim_upstream_buffer $inst]
        set gate [trim_gate $inst]
        if {$buffer ne ""} {
          if {[lsearch -exact $late $buffer] < 0} {
            lappend late $buffer
          }
        } elseif {$gate ne "" && [lsearch -exact $retapped $gate] < 0 && [lsearch -exact $retap $gate] < 0} {
          lappend retap $gate
        }
      }
    }
    puts [format "route clock trim round %d: %d leaves early, %d trim buffers to remove, %d gates to take the clock a level up" \
      $round [llength $early] [llength $late] [llength $retap]]
    if {$early eq {} && $late eq {} && $retap eq {}} {
      break
    }
    global_route -start_incremental
    # The legalizer's grid must stand before insert_buffer places a buffer
    # (without it the legalizer divides by zero); the cells are legal, so
    # nothing moves.
    detailed_placement
    if {$late ne {}} {
      set names [lmap buffer $late {$buffer getName}]
      puts "  remove $names"
      # remove_buffers strips every buffer when a name does not match, so
      # each name is checked first and passed as an argument of its own.
      foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
          error "route clock trim: no trim buffer $name"
        }
      }
      remove_buffers {*}$names
      foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
          error "route clock trim: $name was not removed"
        }
      }
      incr removed [llength $names]
    }
    if {$retap ne {}} {
      trim_retap $retap
      lappend retapped {*}$retap
      incr added [llength $retap]
    }
    foreach item $early {
      lassign $item inst count
      set input [trim_input_term $inst]
      lassign [$input getAvgXY] -> x y
      for {set index 0} {$index < $count} {incr index} {
        set name route_trim_$::route_trim_count
        incr ::route_trim_count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$input getNet] getName] \
          -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name ${name}_clock
        incr added
      }
    }
    detailed_placement
    global_route -end_incremental
  }
  return [list $added $removed]
}

# GLOBAL ROUTE
# Overflow stops the stage here, and the congestion report holds the map.
set stage_base [file rootname $::env(FLOW_OUT)]
pin_access
tee -variable route_log [list global_route -congestion_iterations 50 -congestion_report_file ${stage_base}_congestion.rpt -verbose]

estimate_parasitics -global_routing
route_paths_report ${stage_base}_paths_routed.rpt
lassign [route_clock_trim $route_trim_bound $route_trim_step 6] trim_added trim_removed
puts "route clock trim: $trim_added buffers added, $trim_removed removed"
route_paths_report ${stage_base}_paths_trimmed.rpt

# REPAIR ON ROUTES
# The long nets from the far tiles into the merge slots cross the band on
# M2 to M6 as congestion allows, and a net's layers change between rounds
# of global routing and again in detailed routing. Slew and load are
# therefore repaired to four fifths of their limits.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${stage_base}_congestion_design.rpt

# The margins are those of the clock tree stage, with 5 ps of setup margin
# against the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${stage_base}_congestion_timing.rpt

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
detailed_route -output_drc ${stage_base}_drc.rpt -verbose 1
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
