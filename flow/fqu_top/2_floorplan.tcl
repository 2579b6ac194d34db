source flow/common.tcl

read_physical_views
read_timing_views ss
read_verilog $::env(FLOW_IN)
link_design $level

# TIES AND SCAN
repair_tie_fanout $tie_low_cell/L
repair_tie_fanout $tie_high_cell/H
source flow/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# MACROS BY KIND
set tile_master [$db findMaster fqu_tile]
set sram_master [$db findMaster fakeram7_64x256]
set regfile_master [$db findMaster fakeregfile_128x64]
set tiles [dict create]
set srams [dict create]
set regfiles [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {$master eq $tile_master && [regexp {u_tile_(\d+)$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq $sram_master && [regexp {u_([ab]_(?:lo|hi))[./]} $name -> bank]} {
    dict set srams $bank $inst
  } elseif {$master eq $regfile_master && [regexp {u_rf_(lo|hi)[./]} $name -> half]} {
    dict set regfiles $half $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } else {
    error "floorplan: no place for macro $name ([$master getName])"
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 4 || [dict size $regfiles] != 2} {
  error "floorplan: found [dict size $tiles] tiles, [dict size $srams] SRAMs, [dict size $regfiles] register files"
}

# TILE ORIENTATION
# Each row turns the tile so that its pin edge faces the band.
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set pin_low 0
set pin_high 0
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_y [microns [[$mterm getBBox] yCenter]]
  if {$pin_y < $tile_height / 2} {
    incr pin_low
  } else {
    incr pin_high
  }
}
if {$pin_low > 0 && $pin_high == 0} {
  set north_row_orient R0
  set south_row_orient MX
} elseif {$pin_high > 0 && $pin_low == 0} {
  set north_row_orient MX
  set south_row_orient R0
} else {
  error "floorplan: tile pins lie on both short edges ($pin_low south, $pin_high north)"
}

# OUTLINE
# The band between the tile rows holds the top's own cells at only 40%
# once the clock tree and repair have added a fifth, beside its macros and
# their keep-outs, because every bus between the tiles, the SRAMs and the
# centre runs along it.
set row_height 0.27
set site_width 0.054
set edge 2.16
set channel 8.1
set halo 1.08
set band_utilization 0.40
set growth 1.2

set macro_keepout_area 0.0
foreach inst [concat [dict values $srams] [dict values $regfiles]] {
  set master [$inst getMaster]
  set macro_keepout_area [expr {$macro_keepout_area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
}
set die_width [expr {2 * $edge + 4 * $tile_width + 3 * $channel}]
set band_height [expr {($cell_area * $growth / $band_utilization + $macro_keepout_area) / ($die_width - 2 * $edge)}]
set band_height [expr {ceil($band_height / (2 * $row_height)) * 2 * $row_height}]

# The die must stay within the outline's 139,200 um2. With the merge's
# return registers the band came out at 80.46 um and the die at
# 139,252 um2, so the band is cut to the last pair of rows inside it.
set die_area_limit 139200.0
set band_limit [expr {floor(($die_area_limit / $die_width - 2 * $edge - 2 * $tile_height) / (2 * $row_height)) * 2 * $row_height}]
set band_height [expr {min($band_height, $band_limit)}]
set die_height [expr {2 * $edge + 2 * $tile_height + $band_height}]

set core_margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# TILES
# Tile t sits in column t mod 4 of row t / 4, with row 0 in the south.
set band_bottom [expr {$edge + $tile_height}]
set band_top [expr {$band_bottom + $band_height}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set x [expr {$edge + $column * ($tile_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $edge] -orientation $south_row_orient
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $band_top] -orientation $north_row_orient
  }
}

# WAVE BUFFER
# Each pair sits under the two columns that it feeds, centred on the channel
# between them, the east pair 20.25 um east of it. Its macros are mirrored
# so that their pin edges face the logic channel between them, which holds
# the bank mux, the write data fan-out, the column bus launch registers and
# the macros' hold buffers.
# The east pair's shift widens the band between the response buffer's east
# register file and the pair from 33.7 to 54.0 um. That part of the band
# holds the merge's record loop and the slot key registers that it reads
# (see the record loop placement), which had filled 60 to 88% of the
# narrower part once the clock tree was built, and detailed routing had not
# converged there after eight passes (3,921 violations). On trial
# placements the part came out at 37 to 68% in 10 x 20 um bins with a shift
# of 13.5 um, setup +9.5 ps at SS, and at 48 to 61% with 20.25 um, setup
# -3.2 ps (run top-east-pair). The pair stays under columns 2 and 3.
set sram_channel 14.04
set east_pair_shift 20.25
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_y [snap [expr {$band_middle - $sram_height / 2}] $row_height]
set pair_centres [dict create \
  west [expr {$edge + $tile_width + $channel / 2}] \
  east [expr {$edge + 3 * $tile_width + 2.5 * $channel + $east_pair_shift}]]
set pair_banks {west {b_lo a_lo} east {a_hi b_hi}}
set pair_spans [dict create]
dict for {side banks} $pair_banks {
  set centre [dict get $pair_centres $side]
  set west_x [snap [expr {$centre - $sram_channel / 2 - $sram_width}] $site_width]
  set east_x [snap [expr {$centre + $sram_channel / 2}] $site_width]
  place_macro -macro_name [[dict get $srams [lindex $banks 0]] getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [[dict get $srams [lindex $banks 1]] getName] -location [list $east_x $sram_y] -orientation R0
  dict set pair_spans $side [list $west_x [expr {$east_x + $sram_width}]]
}

# RESPONSE BUFFER
# The two register files face each other across the egress at the band
# centre, between the merge and the response pins.
set regfile_channel 5.94
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set regfile_y [snap [expr {$band_middle - $regfile_height / 2}] $row_height]
set centre [expr {$die_width / 2}]
place_macro -macro_name [[dict get $regfiles lo] getName] -orientation MY \
  -location [list [snap [expr {$centre - $regfile_channel / 2 - $regfile_width}] $site_width] $regfile_y]
place_macro -macro_name [[dict get $regfiles hi] getName] -orientation R0 \
  -location [list [snap [expr {$centre + $regfile_channel / 2}] $site_width] $regfile_y]

foreach inst [concat [dict values $tiles] [dict values $srams] [dict values $regfiles]] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
# Rows are cut a halo away from every macro. The channels between tiles
# carry soft blockages, so that global placement leaves them empty and
# repair may still put repeaters there.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

for {set index 0} {$index < 8} {incr index} {
  if {$index % 4 == 3} {
    continue
  }
  set west_box [[dict get $tiles $index] getBBox]
  set east_box [[dict get $tiles [expr {$index + 1}]] getBBox]
  create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
    [microns [$east_box xMin]] [microns [$west_box yMax]]]
}

# PINS
# The sampler's pins keep their order from west to east: lanes 0 and 1
# under the west pair, control, clock, reset and response between the
# pairs, lanes 2 and 3 under the east pair. APB and scan pins climb the west
# edge along the band.
proc place_pin_row {pins edge from to} {
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer M5 -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M4 -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc bus_bits {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set centre_pins [concat req_valid [bus_bits req_lane_mask 0 3] [bus_bits req_tex 0 3] [bus_bits req_gran 0 1] \
  req_ready rst_n clk resp_ready resp_valid [bus_bits resp_data 0 127]]
set west_pins [concat apb_rst_n apb_clk apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 7] \
  [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] apb_pready apb_pslverr \
  scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]

place_pin_row [bus_bits req_data 0 255] south {*}[dict get $pair_spans west]
place_pin_row $centre_pins south [lindex [dict get $pair_spans west] 1] [lindex [dict get $pair_spans east] 0]
place_pin_row [bus_bits req_data 256 511] south {*}[dict get $pair_spans east]
place_pin_row $west_pins west $band_bottom $band_top

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place in the pin order"
  }
}

# The floorplan check holds the utilization of this netlist, before repair
# adds to it, so the database keeps the area it was sized from.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
write_db $::env(FLOW_OUT)

# REPORT
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([microns [$box getDX]] + 2 * $halo) * ([microns [$box getDY]] + 2 * $halo)}]
  }
}
set report [open [file rootname $::env(FLOW_OUT)].rpt w]
puts $report "level              $level"
puts $report "flops swapped      $scan_swap_total"
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "die                %.3f x %.3f um" $die_width $die_height]
puts $report [format "tile               %.3f x %.3f um, rows %s (north) and %s (south)" $tile_width $tile_height $north_row_orient $south_row_orient]
puts $report [format "band               %.3f um tall" $band_height]
puts $report [format "channels           %.3f um" $channel]
puts $report [format "utilization        %.1f %% of the core outside macros and keep-outs" [expr {100 * $cell_area / $free_area}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro              %-40s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}
close $report
puts [exec cat [file rootname $::env(FLOW_OUT)].rpt]
