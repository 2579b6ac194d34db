# CLOCK GATE SIZES
# The tree builder leaves most gate copies to drive their registers alone,
# and ICGx1 there gave up to 186.5 ps of clock-pin slew at TT in the first
# routed tops, against 60. Each gate whose loads see more than
# gate_slew_bound at SS is sized up one step a round. Slew at SS runs about
# half again that at TT, and the bound keeps a quarter of the limit for the
# routed wires.
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set block [ord::get_db_block]

proc gate_load_slew {gate} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

set gates_sized 0
for {set round 0} {$round < [llength $gate_sizes] - 1} {incr round} {
  estimate_parasitics -placement
  set round_sized 0
  foreach gate [$block getInsts] {
    set size [lsearch -exact $gate_sizes [[$gate getMaster] getName]]
    if {$size < 0 || $size == [llength $gate_sizes] - 1 || [gate_load_slew $gate] <= $gate_slew_bound} {
      continue
    }
    replace_cell [get_full_name [get_cells [$gate getName]]] [lindex $gate_sizes [expr {$size + 1}]]
    incr round_sized
  }
  incr gates_sized $round_sized
  if {$round_sized == 0} {
    break
  }
}

estimate_parasitics -placement
set worst_gate_slew 0.0
set gate_counts [dict create]
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {$master in $gate_sizes} {
    dict incr gate_counts $master
    set worst_gate_slew [expr {max($worst_gate_slew, [gate_load_slew $gate])}]
  }
}
puts [format "clock gate sizes: %d steps, worst load slew %.1f ps at SS, %s" $gates_sized $worst_gate_slew $gate_counts]
