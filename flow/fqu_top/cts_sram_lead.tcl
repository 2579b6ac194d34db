source flow/fqu_top/cts_report.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# TAPS
# Every net of the band's ungated clk tree, with the clock's arrival at its
# driver. The tiles' branch is left out.
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [string match *tile_clock* [[$output getNet] getName]]} {
      continue
    }
    lappend pending [$output getNet]
    lassign [$output getAvgXY] -> x y
    lappend taps [list [$output getNet] [clock_arrival [$output getName] ff] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

proc nearest_tap {x y target} {
  global taps tap_reach
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $tap_reach} {
      continue
    }
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best $tap
    }
  }
  if {$best eq {}} {
    error "SRAM clock: no tap of the clk tree within $tap_reach um of ($x, $y)"
  }
  return $best
}

# HANG THE SRAMS
# A first tap allows 20 ps for the new buffer and its wire. Each SRAM then
# moves to a tap that corrects its measured lead, until it is within 8 ps.
set register_mean [mean_clock_arrival clk ff]
set sram_buffers [dict create]
dict for {inst pins} $sram_clock_pins {
  set name [string map {. _ / _} [$inst getName]]
  lassign [[lindex $pins 0] getAvgXY] -> x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set tap [nearest_tap $x $y [expr {$register_mean - $sram_lead - 20.0}]]

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  [$buffer findITerm A] connect [lindex $tap 0]
  dict set sram_buffers $inst [list $buffer $tap $x $y]
}

# The buffers are legalized before the lead is measured, since they start
# on the macros' pin edges.
detailed_placement
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk ff]
  set moved 0
  dict for {inst entry} $sram_buffers {
    lassign $entry buffer tap x y
    set lead [expr {$register_mean - [clock_arrival [[lindex [dict get $sram_clock_pins $inst] 0] getName] ff]}]
    if {abs($lead - $sram_lead) <= 8.0} {
      continue
    }
    set better [nearest_tap $x $y [expr {[lindex $tap 1] + $lead - $sram_lead}]]
    if {[lindex $better 0] eq [lindex $tap 0]} {
      continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $better 0]
    dict set sram_buffers $inst [list $buffer $better $x $y]
    incr moved
  }
  if {$moved == 0} {
    break
  }
}
