# SLVT SWAP
# Cells on failing setup paths move from LVT to SLVT, worst paths first,
# until no endpoint fails or the SLVT share reaches a quarter of the level's
# cells, below the specification's 28%. Power recovery then returns cells
# with slack to their slower flavour. The SLVT Liberty must be loaded.
set slvt_cap 0.25
set slvt_block [ord::get_db_block]
set slvt_cells 0
set slvt_used 0
foreach inst [$slvt_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr slvt_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_used
  }
}
set slvt_limit [expr {int($slvt_cap * $slvt_cells)}]

# Clock tree cells keep their flavour. Timing paths list the clock
# network's pins too, and an SLVT trunk buffer moves the insertion delay of
# every register below it, which the tree's balance and the port registers'
# skew do not allow for. The names of the cells that drive clock nets, as
# a dict; the hold swap uses it too.
proc clock_tree_cells {block} {
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}
set slvt_clock_cells [clock_tree_cells $slvt_block]
set slvt_swapped 0

for {set round 0} {$round < 20 && $slvt_used < $slvt_limit} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set round_swapped 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL" || $slvt_used >= $slvt_limit} {
        continue
      }
      if {[dict exists $slvt_clock_cells [get_full_name $inst]]} {
        continue
      }
      set cell [[$inst liberty_cell] name]
      if {![string match *_ASAP7_75t_L $cell] || [string match *DFF* $cell] || [string match SDF* $cell] || [string match ICG* $cell]} {
        continue
      }
      set target [regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL}]
      if {[get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      replace_cell [get_full_name $inst] $target
      incr slvt_used
      incr slvt_swapped
      incr round_swapped
    }
  }
  if {$round_swapped == 0} {
    break
  }
  if {![info exists slvt_routed] || !$slvt_routed} {
    estimate_parasitics -placement
  }
}
puts "slvt swap: $slvt_swapped cells to SLVT, [format %.1f [expr {100.0 * $slvt_used / $slvt_cells}]] % of $slvt_cells cells (cap [expr {int(100 * $slvt_cap)}] %)"

# LEAKAGE RECOVERY
# On a routed database only flavours may change, because a resized cell
# would break its wires, so an ECO sets slvt_recover to 0.
if {![info exists slvt_recover] || $slvt_recover} {
  repair_timing -recover_power 100
}
