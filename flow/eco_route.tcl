# ECO ON A ROUTED DATABASE
# Shared by the ECO stages of both levels. A round takes a snapshot of the
# cells, repairs between global_route -start_incremental and
# -end_incremental, legalizes only what the repair changed, gives every net
# of a new, moved or resized cell new guides and routes again.

# Every cell's location and master, by name.
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Cells that the repair did not touch are locked, so that only new and
# resized cells move and the tree's buffers stay where the tree put them.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lrange [dict get $before $name] 0 1] eq [$inst getLocation]
        && [[[ord::get_db] findMaster [lindex [dict get $before $name] 2]] getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# New, moved or resized cells, and the signal nets on their pins, whose
# wires are removed so that they get new guides. Returns the two counts.
proc eco_unroute_changed {before} {
  set changed 0
  set rerouted [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed [dict size $rerouted]]
}

# Every signal net loses its wires and keeps its guides, for a detailed
# route of all of them; the clock nets keep their wires.
proc eco_unroute_signals {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Fill of both flavours, since SLVT cells need fill of their own flavour
# beside them.
proc eco_fill {} {
  set fill_cells {}
  foreach flavour {L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
