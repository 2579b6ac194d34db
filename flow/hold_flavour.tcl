# HOLD FLAVOUR SWAP
# Endpoints whose hold slack is under hold_flavour_margin (ps) get slower
# cells on their paths, SLVT to LVT and LVT to RVT, worst endpoints first.
# The flavours share footprint and pins, so no wire changes, and the
# routed database needs a new GDS only. A swap stands only while every pin
# of the cell keeps hold_flavour_setup_floor (ps) of setup slack and the
# cell's output slew stays within hold_flavour_slew (ps); otherwise the cell
# goes back to its flavour. Clock tree cells and clock gates keep theirs,
# as in the SLVT swap. The RVT and SLVT Liberty must be loaded, and the
# caller sets the three bounds, after flow/slvt_swap.tcl, whose list of
# clock tree cells this reads.
set hold_clock_cells [clock_tree_cells [ord::get_db_block]]

# Worst setup slack over the cell's pins, and worst slew at its outputs.
proc hold_flavour_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_flavour_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set hold_swapped 0
set hold_reverted 0
set hold_tried [dict create]
set hold_before [worst_slack -min]
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $hold_flavour_margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # Paths are read into names first: a swap rebuilds the cell's pins, and
  # path objects that still point at them crash the timer.
  set end_cells {}
  foreach end $ends {
    # The capturing register's own flavour would change the hold check's
    # requirement, not the path's delay, so it stays.
    set end_inst [[$end pin] instance]
    set capture [expr {$end_inst eq "NULL" ? "" : [get_full_name $end_inst]}]
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {$name ne $capture && [lindex $cells end] ne $name} {
        lappend cells $name
      }
    }
    lappend end_cells $cells
  }
  set round_swapped 0
  foreach cells $end_cells {
    # One cell an endpoint a round, the one nearest the endpoint that can
    # still change, so that each round reads the new slacks.
    foreach name $cells {
      if {[dict exists $hold_clock_cells $name] || [dict exists $hold_tried $name]} {
        continue
      }
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      if {[string match ICG* $cell]} {
        continue
      }
      if {[string match *_ASAP7_75t_SL $cell]} {
        set target [regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L}]
      } elseif {[string match *_ASAP7_75t_L $cell]} {
        set target [regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R}]
      } else {
        continue
      }
      if {[get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      dict set hold_tried $name 1
      replace_cell $name $target
      set inst [get_cells $name]
      if {[hold_flavour_setup $inst] < $hold_flavour_setup_floor || [hold_flavour_slew $inst] > $hold_flavour_slew} {
        replace_cell $name $cell
        incr hold_reverted
        continue
      }
      incr hold_swapped
      incr round_swapped
      break
    }
  }
  if {$round_swapped == 0} {
    break
  }
}
set hold_after [worst_slack -min]
puts [format "hold flavour: %d cells to a slower flavour, %d taken back, hold %.1f -> %.1f ps (margin %.1f ps)" \
  $hold_swapped $hold_reverted $hold_before $hold_after $hold_flavour_margin]
