# Moves one routed cell of a level's ECO database four sites to the east,
# so that its pins no longer meet the wires and vias drawn to them, for
# flow/route_check.tcl to find. Prints the cell and an area around it.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < 5 * $dbu || $y < 5 * $dbu} {
    continue
  }
  set site [[$master getSite] getWidth]
  $inst setLocation [expr {$x + 4 * $site}] $y
  puts "moved [$inst getName] ([$master getName]) by [expr {4 * $site / double($dbu)}] um"
  puts [format "area %.3f %.3f %.3f %.3f" [expr {$x / double($dbu) - 4}] [expr {$y / double($dbu) - 4}] \
    [expr {$x / double($dbu) + 6}] [expr {$y / double($dbu) + 5}]]
  break
}
write_db $::env(FLOW_OUT)
