source flow/fqu_top/cts_report.tcl

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [ord::dbu_to_microns [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]]
set trunk_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_buffer {name x y input} {
  global block trunk_cell
  set buffer [odb::dbInst_create $block $trunk_cell $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# TILE CLOCK PINS BY COLUMN
# Each column holds a south and a north tile, whose clock pins face each
# other across the band.
set columns [dict create]
foreach pin $tile_clock_pins {
  lassign [$pin getAvgXY] -> x y
  dict lappend columns [expr {round([ord::dbu_to_microns $x])}] [list $pin [ord::dbu_to_microns $y]]
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "tile trunk: tile clock pins fall in [llength $column_xs] columns, not 4"
}
set band_y 0.0
dict for {x pins} $columns {
  if {[llength $pins] != 2} {
    error "tile trunk: column at $x um holds [llength $pins] tile clock pins"
  }
  set band_y [expr {$band_y + ([lindex $pins 0 1] + [lindex $pins 1 1]) / 8}]
}

# TILE TRUNK
# The tiles get a tree of their own from the clock port, beside the band's
# trees: a trunk up the centre channel to the band's middle, then an H along
# the band, each half feeding two columns and each column buffer both of
# its tiles. Every tile pin then sits at the same depth and about the same
# wire length. The trunk has a repeater every 50 um at most.
set band_heads [$port_net getITerms]
set net $port_net
set rise [expr {$band_y - $root_y}]
set stages [expr {int(ceil($rise / 50.0))}]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set net [clock_buffer tile_clock_trunk_$stage $root_x [expr {$root_y + $stage * $rise / $stages}] $net]
}
foreach half {west east} columns_of_half [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set half_x [expr {([lindex $columns_of_half 0] + [lindex $columns_of_half 1]) / 2.0}]
  set half_net [clock_buffer tile_clock_$half $half_x $band_y $net]
  foreach x $columns_of_half {
    set column_net [clock_buffer tile_clock_column_$x $x $band_y $half_net]
    foreach entry [dict get $columns $x] {
      [lindex $entry 0] connect $column_net
    }
  }
}
estimate_parasitics -placement

# BALANCE
# The band's registers must meet the tiles' own registers, which sit the
# tile's insertion delay behind its clock pin. Delay buffers at the head of
# the early branch close the gap. The first one drives the whole branch
# and says little about the rest, so the second one measures the step,
# then as many follow as the gap needs, then single steps until the gap is
# within half a step or changes sign.
set delay_cell BUFx4_ASAP7_75t_L
set tile_heads [list [[$block findInst tile_clock_trunk_0] findITerm A]]
set delay_count 0

# Each delay buffer goes right ahead of the branch's head pins, between
# them and the buffers added before.
proc add_delays {side count} {
  global delay_cell tile_heads band_heads delay_count root_x root_y
  set heads [expr {$side eq "tile" ? $tile_heads : $band_heads}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -net [[[lindex $heads 0] getNet] getName] \
      -load_pins [get_pins [lmap head $heads {$head getName}]] -location [list $root_x $root_y] \
      -buffer_name clock_delay_$side -net_name clock_delay_${side}_net
    incr delay_count
  }
}

proc offsets {} {
  estimate_parasitics -placement
  return [list [tile_offset ss] [tile_offset ff]]
}

lassign [offsets] offset_ss offset_ff
set side [expr {$offset_ss > 0 ? "tile" : "band"}]
set sign [expr {$offset_ss > 0 ? 1 : -1}]
set step 10.0
for {set round 0} {$round < 6} {incr round} {
  if {$sign * $offset_ss < $step / 2 || $sign * $offset_ff < $step / 2} {
    break
  }
  add_delays $side 1
  lassign [offsets] next_ss next_ff
  if {$delay_count == 2} {
    set step [expr {max(1.0, abs($offset_ss - $next_ss))}]
    set count [expr {min(40, int(round($sign * $next_ss / $step)))}]
    if {$count > 0} {
      add_delays $side $count
      lassign [offsets] next_ss next_ff
    }
  }
  set offset_ss $next_ss
  set offset_ff $next_ff
}
puts [format "tile trunk: %d delay buffers on the %s side, band offset %+.1f ps at SS and %+.1f ps at FF" \
  $delay_count $side {*}[offsets]]
