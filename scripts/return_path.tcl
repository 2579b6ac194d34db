# RETURN PATH REPORT
# Setup at SS and hold at FF of the tiles' return path into the merge, on
# one stage's database of the top: the paths from the tiles' return
# outputs (ret_valid, ret_index, ret_data), and the paths into the merge's
# slot registers and slot clock gates. Environment: FLOW_IN (database),
# RETURN_PARASITICS (placement, or the path of a SPEF read at both
# corners, or tree: placement with the clock tree stage's clock wires),
# RETURN_CLOCKS (ideal or propagated), RETURN_OUT (report).
# The report informs; it judges nothing.
source flow/common.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff} {LVT SLVT RVT}
if {$::env(RETURN_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
if {$::env(RETURN_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$::env(RETURN_CLOCKS) ne "ideal"} {
  error "return path: RETURN_CLOCKS must be ideal or propagated"
}
set_case_analysis 0 [get_ports scan_en]
# The estimates are those of the stage that wrote the database: the
# platform's wire values at placement, with clock wires on M5 once the
# tree is built (as the clock tree stage sets them), or the extraction.
source $rc_script
if {$::env(RETURN_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(RETURN_PARASITICS) eq "tree"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef -corner ss $::env(RETURN_PARASITICS)
  read_spef -corner ff $::env(RETURN_PARASITICS)
}

set return_pins {}
set slot_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_tile_* $name]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [regexp {^ret_(valid|index|data)} $pin]} {
        lappend return_pins [get_pins $name/$pin]
      }
    }
  } elseif {[string match {u_merge.g_store\\\[*} $name]} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend slot_pins [get_pins [get_full_name [get_cells $name]]/ENA]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend slot_pins [get_pins [get_full_name [get_cells $name]]/D]
    }
  }
}
if {[llength $return_pins] == 0 || [llength $slot_pins] == 0} {
  error "return path: [llength $return_pins] return pins, [llength $slot_pins] slot pins"
}

proc worst {kind scene args} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list none 0 0 ""]
  }
  set worst 1e9
  set failing 0
  set endpoint ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    if {$slack < 0} {
      incr failing
    }
  }
  return [list [format %.1f $worst] [llength $paths] $failing $endpoint]
}

set channel [open $::env(RETURN_OUT) w]
puts $channel "database $::env(FLOW_IN)"
puts $channel "parasitics $::env(RETURN_PARASITICS), clocks $::env(RETURN_CLOCKS)"
puts $channel "return pins [llength $return_pins], slot pins [llength $slot_pins]"
foreach {label kind scene option pins} [list \
    "from tiles, setup SS" max ss -from $return_pins \
    "from tiles, hold FF " min ff -from $return_pins \
    "into slots, setup SS" max ss -to $slot_pins \
    "into slots, hold FF " min ff -to $slot_pins] {
  lassign [worst $kind $scene $option $pins] slack endpoints failing endpoint
  puts $channel [format "%s  worst %8s ps  endpoints %5d  failing %5d  at %s" $label $slack $endpoints $failing $endpoint]
}
close $channel
puts [exec cat $::env(RETURN_OUT)]
