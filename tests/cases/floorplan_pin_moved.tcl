# PIN ON THE EAST EDGE
read_db $::env(FLOW_IN)
set die [[ord::get_db_block] getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
place_pin -pin_name feed_valid -layer M4 -location [list $east $middle] -pin_size {0.24 0.024} -force_to_die_boundary
write_db $::env(FLOW_OUT)

# CHECK
set status [catch {
  exec env FLOW_LEVEL=fqu_tile FLOW_IN=$::env(FLOW_OUT) openroad -no_init -exit scripts/check_floorplan.tcl
} output]
puts $output
if {$status == 0} {
  error "the floorplan check passed a tile with a pin on its east edge"
}
if {![regexp {FAIL  pin side} $output]} {
  error "the floorplan check failed, but not on the pin side"
}
puts "the floorplan check refused the moved pin"
