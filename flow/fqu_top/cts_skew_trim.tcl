# CLOCK SKEW TRIM
# The tree builder balances the gates' branches against the free registers'
# branch only coarsely, and the band's register groups spread over about
# 70 ps at SS. Each group that arrives early gets delay buffers ahead of its
# gate, or ahead of the free registers' branch, until its mean arrival is
# within half a step of the 90th percentile of all groups.
set block [ord::get_db_block]
set trim_cell BUFx2_ASAP7_75t_L

# The gate, or the free branch's root buffer, whose input leads to a
# register's clock pin.
proc group_head {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_regs_* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc group_means {} {
  estimate_parasitics -placement
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set head [group_head $pin]
    if {$head ne ""} {
      dict lappend groups $head [expr {[dict get $corners ss] * 1e12}]
    }
  }
  return [dict map {head values} $groups {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set means [group_means]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
set trim_step 16.0
set trimmed 0
set trim_buffers 0
dict for {head mean} $means {
  set count [expr {int(round(($target - $mean) / $trim_step))}]
  if {$count <= 0} {
    continue
  }
  incr trimmed
  set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
  lassign [[$head findITerm $input] getAvgXY] -> x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_trim_$trim_buffers
    incr trim_buffers
    insert_buffer -buffer_cell $trim_cell -net [[[$head findITerm $input] getNet] getName] \
      -load_pins [get_pins [$head getName]/$input] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_clock
  }
}
set after [lsort -real [dict values [group_means]]]
puts [format "clock skew trim: %d groups, %d buffers, group means %.1f to %.1f ps at SS (were %.1f to %.1f)" \
  $trimmed $trim_buffers [lindex $after 0] [lindex $after end] [lindex $sorted 0] [lindex $sorted end]]
