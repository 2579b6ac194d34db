source flow/common.tcl
source flow/early_outputs.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set handoff_dir $::env(FLOW_OUT)
set report_dir $handoff_dir/reports
set view_name ${level}_${corner}_$mode
file mkdir $report_dir

# DATABASE AT ONE CORNER
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the next level.
# Every flavour is read: the ECOs leave cells in RVT and SLVT as well as
# LVT, and a cell without its Liberty would leave its paths out of the view.
read_db $::env(FLOW_IN)
read_timing_views $corner {LVT SLVT RVT}
set spef [file rootname $::env(FLOW_IN)].spef
read_spef $spef

# CONSTRAINTS
# write_timing_model counts an input's driving cell into that input's arcs
# and the clock pin's into every arc, so the SDC's drivers are held back
# while the view is written. They and the derates, which the view leaves
# out, are given back later to time the ports as sign-off does.
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
set held_derates {}
proc set_timing_derate {args} {
  lappend ::held_derates $args
  ::sta::set_timing_derate {*}$args
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $constraints_dir/func.sdc
} else {
  read_sdc $constraints_dir/shift.sdc
}
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]

# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, which
# would leave every gated register untimed in shift mode. The shift view is
# therefore written with scan_en free, so it holds the functional arcs too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Once the SDC has asked for a clock arrival, the timer keeps each net's
# reduced model, which the SDC's later loads do not reach.
read_spef $spef

# LIBERTY
write_timing_model -library_name $view_name -cell_name $level $handoff_dir/$view_name.lib

# VIEW CONDITIONS
# The view holds neither the port drivers nor the derates.
unset_timing_derate

# FAST VIEW: EARLY CLOCK-TO-OUTPUT
# The timer writes each clock-to-output table from the latest arrival and
# uses it for hold as well, which reads output hold at the next level too
# optimistic (14.2 ps on the tile's ret_data[54] at FF). The FF views, which
# the next level's hold is judged on, are moved to the database's earliest
# arrival at the SDC's port load of 5 fF (flow/early_outputs.tcl). Their
# setup at FF is then read that much optimistic; the SS and TT views keep
# the latest arrival, and their output hold stays optimistic.
set early_shifts {}
if {$corner eq "ff"} {
  set view_load 5.0
  set_load $view_load [all_outputs]
  read_spef $spef
  set early_shifts [early_clock_to_output $handoff_dir/$view_name.lib [early_output_arrivals] $view_load]
  if {[llength $early_shifts] == 0} {
    error "handoff: no clock-to-output table of the fast view was matched"
  }
  set sorted [lsort -real $early_shifts]
  set report [open $report_dir/early_outputs_${corner}_$mode.rpt w]
  puts $report [format "early clock-to-output  %d tables, moved %.1f to %.1f ps" \
    [llength $early_shifts] [lindex $sorted 0] [lindex $sorted end]]
  close $report
}

# CLOCK ARRIVALS
# Latency of every register and macro clock pin from the clock port, at the
# rising edge, early and late, under the view's conditions.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] $early $late [[[$pin instance] cell] name]]
  }
  return $arrivals
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%8.1f %8.1f %8.1f %6d" [lindex $sorted 0] $mean [lindex $sorted end] [expr {[llength $values] / 2}]]
}

set report [open $report_dir/clocks_${corner}_$mode.rpt w]
puts $report "level    $level"
puts $report "corner   $corner"
puts $report "mode     $mode"
puts $report "database $::env(FLOW_IN)"
puts $report "parasitics $spef"
puts $report ""
puts $report "clock    sinks                                 min     mean      max  count   (ps from the clock port, rising edge)"
foreach clock [lmap object [all_clocks] { get_full_name $object }] {
  set registers {}
  set macros [dict create]
  foreach arrival [clock_arrivals $clock] {
    lassign $arrival pin early late cell
    if {[[[ord::get_db] findMaster $cell] isBlock]} {
      dict lappend macros $cell $early $late
    } else {
      lappend registers $early $late
    }
  }
  if {[llength $registers]} {
    puts $report [format "%-8s %-32s %s" $clock registers [summary $registers]]
  }
  dict for {cell values} $macros {
    puts $report [format "%-8s %-32s %s" $clock "$cell clock pins" [summary $values]]
  }
}
close $report

# PORT SAMPLE
# Each port group gives its worst setup and its worst hold port. They are
# timed first as the view was written, without drivers or derates, and then
# with both, as sign-off times them (in shift mode with scan_en free). The
# view's check session times the same ports from the arrivals found in the
# first pass.
proc port_group {name} {
  return [regsub {\[[0-9]+\]$} $name {}]
}

proc port_path {name side} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_property $end startpoint_clock]
  if {$clock in {NULL {}}} {
    return {}
  }
  set points [get_property $end points]
  set port_point [expr {[get_property $port direction] eq "input" ? [lindex $points 0] : [lindex $points end]}]
  return [list [get_full_name $clock] [get_property $end slack] [get_property $port_point arrival]]
}

set worst [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set key [list [port_group $name] $side]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
      dict set worst $key [list $name $slack]
    }
  }
}

set sample {}
dict for {key found} $worst {
  lassign $key group side
  set name [lindex $found 0]
  set timed [port_path $name $side]
  if {[llength $timed]} {
    lappend sample [list $name $side {*}$timed]
  }
}

# SIGN-OFF CONDITIONS
# The output nets kept their reduced models from before the drivers were
# set, which left output slacks up to 10 ps off sign-off's, so the
# parasitics are read once more.
foreach arguments $held_drivers {
  ::sta::set_driving_cell {*}$arguments
}
foreach arguments $held_derates {
  ::sta::set_timing_derate {*}$arguments
}
read_spef $spef

set sample_file [open $report_dir/sample_${corner}_$mode.tsv w]
puts $sample_file "port\tdirection\tcheck\tclock\tslack_derated\tslack\tarrival"
foreach entry $sample {
  lassign $entry name side clock slack arrival
  set derated_slack [lindex [port_path $name $side] 1]
  puts $sample_file [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name [get_property [get_ports $name] direction] \
    [dict get {max setup min hold} $side] $clock $derated_slack $slack $arrival]
}
close $sample_file

# CHECK CONSTRAINTS
# Clocks, uncertainty and loads as this session holds them, for the view's
# check session, which has only the ports.
set effective $report_dir/effective_${corner}_$mode.sdc
write_sdc -no_timestamp $effective
set channel [open $effective]
set lines [split [read $channel] \n]
close $channel
set channel [open $report_dir/check_${corner}_$mode.sdc w]
foreach line $lines {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_load)\s} $line] && ![regexp {get_(pins|cells|nets)} $line]} {
    puts $channel $line
  }
}
close $channel
file delete $effective

# SCAN ENABLE
# Both modes of the SDC hold scan_en constant, so its network is timed only
# here, under sign-off's conditions, to the farthest scan flop or clock gate
# and to the farthest block pin.
if {$mode eq "shift"} {
  set latest [dict create cells {0.0 none} blocks {0.0 none}]
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set kind [expr {[[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock] ? "blocks" : "cells"}]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > [lindex [dict get $latest $kind] 0]} {
        dict set latest $kind [list $arrival [get_full_name $pin]]
      }
    }
  }
  set report [open $report_dir/clocks_${corner}_$mode.rpt a]
  puts $report ""
  puts $report "scan_en  latest arrival with the SDC's driver and derates (ps)"
  dict for {kind found} $latest {
    puts $report [format "  %-8s %8.1f  %s" $kind {*}$found]
  }
  close $report
}
