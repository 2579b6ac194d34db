# PIN GROUPS
# Every port sits on the south edge, which faces the spine band: feeder
# pins on the west half, return pins on the east half, clock, reset and
# scan between them.
set die [[ord::get_db_block] getDieArea]
set edge_length [ord::dbu_to_microns [$die dx]]
set middle [expr {$edge_length / 2}]
set centre_half_width 2.0
set corner_keepout 2.0

set_io_pin_constraint -region bottom:$corner_keepout-[expr {$middle - $centre_half_width}] \
  -pin_names [get_ports feed_*]
set_io_pin_constraint -region bottom:[expr {$middle - $centre_half_width}]-[expr {$middle + $centre_half_width}] \
  -pin_names [get_ports {clk rst_n scan_*}]
set_io_pin_constraint -region bottom:[expr {$middle + $centre_half_width}]-[expr {$edge_length - $corner_keepout}] \
  -pin_names [get_ports ret_*]

place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude top:*
