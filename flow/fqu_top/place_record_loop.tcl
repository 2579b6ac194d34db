# RECORD LOOP PLACEMENT
# The record loop sets the top's clock: the leader key register, the 32
# comparators on the slot keys of both stores, and the two priority trees
# back to the register. Left to the placer, its cells spread over some
# 110 um of the band around the east SRAM pair, and on global routes its
# nets went round the SRAMs, which block M1 to M4: the loop missed by
# -39.3 ps at placement and by -234.6 ps on the route stage's global routes
# (run level-log2, build L2).
#
# After global placement the loop's logic (the backward cone of the leader
# key's D pins through logic, ending at registers, less the slot registers)
# is packed into the band between the response buffer's east register file
# and the east SRAM pair, at some 22% of that box (54.0 um wide since the
# floorplan moved the east pair). Each cell keeps its rank in x and in y
# among the loop's cells, so that the placer's order stands. The cells are
# then held while global placement runs again from where it stood, with the
# east SRAM's column kept clear, so that the other cells make room and the
# slot registers gather by the box. The loop's cells are left free for
# repair and legalisation afterwards. On build L2's floorplan, with the box
# 33.7 um wide (38%), this placement read setup -4.2 ps at SS with no global
# routing overflow, but the box stood at 60 to 88% once the clock tree was
# built and detailed routing did not converge there. On the floorplan with
# the box 54.0 um wide it read -3.2 ps, the box at 48 to 61% in 10 x 20 um
# bins; packing the logic into 33.7 um (36%) or 26.8 um (45%) of that width
# read -3.4 and -20.4 ps, with the box at up to 70 and 76% (run
# top-east-pair).
# Packing the slot registers as well (65% of the box) read -53.7 ps with
# overflow of 861, and without the SRAM's column kept clear the slot
# registers settled above and below the SRAM, and the route stage's global
# routing still had overflow there after 32 rounds, when it was stopped. The global placer's fence regions are not used: with one on
# this floorplan it counted the fixed area wrongly (utilization -34%) and
# diverged (GPL-0305).

proc loop_sequential {master} {
  set name [$master getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]
                || [string match DHL* $name] || [string match DLL* $name]}]
}

# The cells of the backward cone of the registers whose names match
# pattern: logic back to the first registers, which belong to it too.
# Fixed cells, such as the port buffers, and macros end the cone.
proc loop_cone {block pattern} {
  set seen [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set seen [$inst getName] 1
      lappend front $inst
    }
  }
  if {[llength $front] == 0} {
    error "record loop: no register matches $pattern"
  }
  set cone $front
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      set sequential [loop_sequential [$inst getMaster]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($sequential && [[$iterm getMTerm] getName] ne "D")} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $seen $name] || [[$source getMaster] isBlock] || [$source isFixed]} {
            continue
          }
          dict set seen $name 1
          lappend cone $source
          if {![loop_sequential [$source getMaster]]} {
            lappend next $source
          }
        }
      }
    }
    set front $next
  }
  return $cone
}

# The box: the band's full height between the east register file and the
# west edge of the east SRAM pair, a macro halo inside each.
proc loop_box {block halo} {
  set regfile ""
  set sram ""
  set band_bottom ""
  set band_top ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64" && [string match *u_rf_hi* $name]} {
      set regfile $inst
    } elseif {$master eq "fakeram7_64x256" && [string match *u_a_hi* $name]} {
      set sram $inst
    } elseif {$master eq "fqu_tile"} {
      set box [$inst getBBox]
      if {[regexp {u_tile_[0-3]$} $name]} {
        set band_bottom [expr {$band_bottom eq "" ? [$box yMax] : max($band_bottom, [$box yMax])}]
      } else {
        set band_top [expr {$band_top eq "" ? [$box yMin] : min($band_top, [$box yMin])}]
      }
    }
  }
  if {$regfile eq "" || $sram eq "" || $band_bottom eq "" || $band_top eq ""} {
    error "record loop: register file, SRAM or tile rows not found"
  }
  set halo [ord::microns_to_dbu $halo]
  return [list [expr {[[$regfile getBBox] xMax] + $halo}] [expr {$band_bottom + $halo}] \
            [expr {[[$sram getBBox] xMin] - $halo}] [expr {$band_top - $halo}]]
}

# Each cell goes to the place of its rank in x and in y, spread evenly over
# the box, on the row and site grid.
proc loop_pack {cone box site_width row_height} {
  lassign $box x_min y_min x_max y_max
  set count [llength $cone]
  foreach axis {x y} {
    set keyed {}
    foreach inst $cone {
      set location [$inst getLocation]
      lappend keyed [list [expr {$axis eq "x" ? [lindex $location 0] : [lindex $location 1]}] [$inst getName] $inst]
    }
    set rank 0
    foreach entry [lsort -index 0 -integer [lsort -index 1 $keyed]] {
      dict set ranks [lindex $entry 1] $axis $rank
      incr rank
    }
  }
  foreach inst $cone {
    set width [[$inst getMaster] getWidth]
    set x [expr {$x_min + ([dict get $ranks [$inst getName] x] + 0.5) * ($x_max - $x_min - $width) / $count}]
    set y [expr {$y_min + ([dict get $ranks [$inst getName] y] + 0.5) * ($y_max - $y_min - $row_height) / $count}]
    set x [expr {$x_min + int(($x - $x_min) / $site_width) * $site_width}]
    set y [expr {$y_min + int(($y - $y_min) / $row_height) * $row_height}]
    $inst setLocation $x $y
  }
}

set loop_block [ord::get_db_block]
set loop_row [lindex [$loop_block getRows] 0]
set loop_site_width [[$loop_row getSite] getWidth]
set loop_row_height [[$loop_row getSite] getHeight]
# The slot registers are left out: they follow the logic that reads them
# when global placement runs again.
set loop_cells {}
foreach inst [loop_cone $loop_block {u_merge.leader_key*}] {
  if {![string match {u_merge.g_store*} [$inst getName]]} {
    lappend loop_cells $inst
  }
}
set loop_box_dbu [loop_box $loop_block 1.08]
set loop_area 0.0
foreach inst $loop_cells {
  set master [$inst getMaster]
  set loop_area [expr {$loop_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lassign [lmap value $loop_box_dbu {ord::dbu_to_microns $value}] box_x_min box_y_min box_x_max box_y_max
set loop_box_area [expr {($box_x_max - $box_x_min) * ($box_y_max - $box_y_min)}]
puts [format "record loop: %d cells, %.1f um2, packed into %.2f-%.2f x %.2f-%.2f um (%.0f%% of the box)" \
  [llength $loop_cells] $loop_area $box_x_min $box_x_max $box_y_min $box_y_max [expr {100 * $loop_area / $loop_box_area}]]
loop_pack $loop_cells $loop_box_dbu $loop_site_width $loop_row_height
foreach inst $loop_cells {
  $inst setPlacementStatus FIRM
}
# While global placement runs again, the east SRAM's column is kept clear,
# so that the slot registers, which the loop reads, gather by the box
# instead of in the strips above and below the SRAM.
set loop_sram_box [[$loop_block findInst {u_wave_buffer.u_a_hi.u_macro}] getBBox]
set loop_halo [ord::microns_to_dbu 1.08]
set loop_blockage [odb::dbBlockage_create $loop_block [expr {[$loop_sram_box xMin] - $loop_halo}] [lindex $loop_box_dbu 1] \
  [expr {[$loop_sram_box xMax] + $loop_halo}] [lindex $loop_box_dbu 3]]
global_placement -timing_driven -skip_initial_place -density $density
odb::dbBlockage_destroy $loop_blockage
foreach inst $loop_cells {
  $inst setPlacementStatus PLACED
}
