# EARLY CLOCK-TO-OUTPUT
# Shared by the flow's block views and the hand-off views. The timer writes
# one clock-to-output table for each output transition, from the latest
# arrival, which it also uses for hold. early_clock_to_output moves a
# view's tables earlier by the difference between the table and the
# database's earliest arrival at the given load, output by output and
# transition by transition; a table that is already earlier stays.

proc table_value {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc early_clock_to_output {lib_file early load} {
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set shifts {}
  set pin ""
  set edge 0
  set rf ""
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set edge 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set edge 1
    } elseif {$edge && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    } elseif {$edge && $rf ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set loads [lmap value [split $text ,] {string trim $value}]
    } elseif {$edge && $rf ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]} {
      set values [lmap value [split $text ,] {string trim $value}]
      if {[dict exists $early $pin $rf]} {
        set shift [expr {min(0.0, [dict get $early $pin $rf] - [table_value $loads $values $load])}]
        lappend shifts $shift
        set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
      }
      set rf ""
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set rf ""
    }
    lappend out $line
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  return $shifts
}

# Earliest arrival at each output and transition from a clocked start
# point, under the session's constraints: a dict of port, rise or fall, ps.
proc early_output_arrivals {} {
  set early [dict create]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to $port -path_delay min -unconstrained -group_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set end [lindex $ends 0]
      if {[get_property $end startpoint_clock] in {NULL {}}} {
        continue
      }
      dict set early [get_full_name $port] $rf [get_property [lindex [get_property $end points] end] arrival]
    }
  }
  return $early
}
