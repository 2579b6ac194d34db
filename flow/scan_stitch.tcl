set block [ord::get_db_block]
set db [ord::get_db]

# CHAIN PLAN
# Each clock domain's flops are cut into strips across the edge that holds
# the scan pins, one chain a strip. A chain runs out from the pins along the
# near half of its strip and back along the far half, so both its ends lie
# near the pins.
set chain_plans {
  fqu_tile {clk {0 1 2 3}}
  fqu_top {clk {4 5 6} apb_clk {7}}
}
set chain_plan [dict get $chain_plans $level]
set band_length 1.35

# The chains invert at every flop, because SDFH drives only QN and SI is
# taken from the previous flop's QN. Shift data therefore alternate in
# polarity along a chain.
proc is_synchronizer_input {name} {
  return [expr {[string match {*u_sync.stage1*} $name] || [string match {*u_*_sync.stage1*} $name]}]
}

# The clock port that reaches a clock pin through gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan stitch: [[$iterm getInst] getName] has a clock from no port"
}

# Flops in order out along one lane and back along the other. Positions are
# {along across}. The lanes are cut into bands, and the order snakes across
# each band to keep every hop short.
proc lane_order {flops positions reverse} {
  global band_length
  set keyed {}
  foreach flop $flops {
    lassign [dict get $positions $flop] along across
    set band [expr {int($along / $band_length)}]
    lappend keyed [list $band [expr {$band % 2 ? -$across : $across}] $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  if {$reverse} {
    set keyed [lreverse $keyed]
  }
  return [lmap entry $keyed {lindex $entry 2}]
}

# The clock gate that drives a flop's clock pin, or an empty string for a
# flop on the ungated tree. Run before the tree is built, so a gated flop's
# clock net is the gate's output.
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Each clock gate's flops follow one another in a chain, at the place where
# the location order first meets one of them; ungated flops keep their
# place. A shift from one gated branch to another, or to the ungated tree,
# meets the skew between the branches, which needs hold buffers; in the
# tile's first layout 3,562 of its 3,594 hold-repaired scan inputs were
# such hops. Grouping leaves at most two such hops a gate.
proc group_by_gate {order} {
  set groups [dict create]
  foreach flop $order {
    set gate [clock_gate_of $flop]
    if {$gate ne ""} {
      dict lappend groups $gate $flop
    }
  }
  set grouped {}
  foreach flop $order {
    set gate [clock_gate_of $flop]
    if {$gate eq ""} {
      lappend grouped $flop
    } elseif {[dict exists $groups $gate]} {
      lappend grouped {*}[dict get $groups $gate]
      dict unset groups $gate
    }
  }
  return $grouped
}

proc strip_order {flops positions} {
  set by_across [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [dict get $positions $flop] 1]}]]
  set half [expr {[llength $by_across] / 2}]
  set near [lmap entry [lrange $by_across 0 [expr {$half - 1}]] {lindex $entry 0}]
  set far [lmap entry [lrange $by_across $half end] {lindex $entry 0}]
  return [concat [lane_order $near $positions 0] [lane_order $far $positions 1]]
}

# SCAN FLOPS BY DOMAIN
# The chains run along the edge that holds the scan pins: up the tile from
# its south edge, east along the top's band from its west edge.
set scan_in_pin [[lindex [[$block findBTerm "scan_in\[[lindex [dict values $chain_plan] 0 0]\]"] getBPins] 0] getBBox]
set die [$block getDieArea]
set pins_on_side [expr {[$scan_in_pin xMin] <= [$die xMin] || [$scan_in_pin xMax] >= [$die xMax]}]

set domain_flops [dict create]
set positions [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set positions $inst [expr {$pins_on_side ? [list $x $y] : [list $y $x]}]
  dict lappend domain_flops [clock_source [$inst findITerm CLK]] $inst
}

# ORDER
set chains [dict create]
dict for {clock chain_numbers} $chain_plan {
  if {![dict exists $domain_flops $clock]} {
    error "scan stitch: no flops on $clock"
  }
  set flops [dict get $domain_flops $clock]
  dict unset domain_flops $clock
  set by_across [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [dict get $positions $flop] 1]}]]
  set count [llength $by_across]
  set strips [llength $chain_numbers]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set strip_flops [lmap entry [lrange $by_across $first $last] {lindex $entry 0}]
    set order [group_by_gate [strip_order $strip_flops $positions]]

    # A chain that ends on a synchronizer's first stage would shift out a
    # value that can be metastable, so such a flop moves up the chain.
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0 && [is_synchronizer_input [[lindex $order $index] getName]]} {incr index -1} {}
    if {$index < 0} {
      error "scan stitch: chain [lindex $chain_numbers $strip] holds only synchronizer inputs"
    }
    if {$index != $end} {
      set moved [lindex $order $end]
      lset order $end [lindex $order $index]
      lset order $index $moved
    }
    dict set chains [lindex $chain_numbers $strip] $order
  }
}
if {[dict size $domain_flops] > 0} {
  error "scan stitch: flops on [dict keys $domain_flops] have no chain"
}

# STITCH
# The swap left the SI tie net dont_touch, to keep repair off it until now.
set tie_net [$block findNet scan_in_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
set buffer_master [$db findMaster $buffer_cell]
set chain_lengths [dict create]
dict for {chain order} $chains {
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan stitch: [$flop getName] has no QN net"
    }
  }

  # The scan output held low in the netlist through a tie cell and the port
  # buffer. The buffer now takes the last flop's output.
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [[$scan_out_net getFirstOutput] getInst]
  set tie NULL
  if {[string match TIE* [[$port_driver getMaster] getName]]} {
    set tie $port_driver
    set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$port_buffer findITerm Y] connect $scan_out_net
    set location [$tie getLocation]
    $port_buffer setLocation {*}$location
    $port_buffer setPlacementStatus PLACED
  } else {
    set port_buffer $port_driver
    set tie [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [$port_buffer getName], not a tied buffer"
    }
  }
  set tie_output [lindex [$tie getITerms] 0]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_output $iterm
    }
  }
  set old_net [$tie_output getNet]
  odb::dbInst_destroy $tie
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $old_net
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  dict set chain_lengths $chain [llength $order]
}

# TIE REMOVAL
# Every SI now has its chain driver, so the tie that held them low goes.
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs still tied low"
  }
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tie_net
}

dict for {chain length} $chain_lengths {
  puts [format "scan stitch: chain %d  %5d flops  %s to %s" $chain $length \
    [[lindex [dict get $chains $chain] 0] getName] [[lindex [dict get $chains $chain] end] getName]]
}
