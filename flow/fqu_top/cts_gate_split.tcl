# CLOCK GATE SPLIT
# A gate that clocks hundreds of registers gets a subtree of three levels
# below it, so it is clocked up to 200 ps at SS before its own registers,
# and its enable loses that much of the cycle. Each such gate is split into
# copies of at most gate_fanout registers within gate_span of half
# perimeter, cut by location, so that every copy sits among its registers
# one buffer level above them. The span bound came after the merge slots'
# copies, whose registers spread widely, broke the clock slew limit.
set block [ord::get_db_block]

proc split_by_location {sinks} {
  global gate_fanout gate_span
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $gate_fanout && ($width + $height < [ord::microns_to_dbu $gate_span] || [llength $sinks] == 1)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $sorted $half end]]]
}

set gates_split 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_by_location $sinks]
  if {[llength $groups] == 1} {
    continue
  }
  incr gates_split

  set copy 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    if {$copy == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_copy$copy"
      set clone [odb::dbInst_create $block [$gate getMaster] $name 0 [$gate getModule]]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr gate_copies
    }
    incr copy
  }
}
puts "clock gate split: $gates_split gates over $gate_fanout registers or $gate_span um, $gate_copies copies added"
