# ROUTER CHECK OVER THE WHOLE DIE
# The detailed router's checker over the whole die of a level's routed
# database after the ECO. The router's own final count can miss markers
# that its checker finds, and sign-off's DRC reads a sample of windows.
#
# The checker works in tiles of seven global routing cells, and on a routed
# design it reports same-net via pads 8 nm apart, whose own wire covers the
# gap, as spacing and end-of-line markers along its tile edges: on a window
# of the tile, 24, 22 and 32 markers with the grid moved by 0, 2 and 4
# cells, none of them in two of the three, while the markers of a cell
# moved off its wires came back on the moved grid. So each window with markers is checked again
# with the grid moved by 2 and by 4 cells, and a marker stands when either
# finds it too; one found on a single grid is listed with that reason. The
# step fails on any marker that stands, and on any line of a checker report
# that does not parse.
source flow/common.tcl

read_db $::env(FLOW_IN)
set report $::env(FLOW_OUT)
set scratch [file rootname $report].markers
set window_microns $::env(ROUTE_CHECK_WINDOW)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A test may bound the check to an area (x1 y1 x2 y2 in um); the flow
# never sets it.
set die [$block getDieArea]
if {[info exists ::env(ROUTE_CHECK_AREA)]} {
  set die [odb::Rect]
  lassign $::env(ROUTE_CHECK_AREA) x1 y1 x2 y2
  $die init [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
}

proc run_checker {box} {
  global scratch block
  file delete -force $scratch
  drt::check_drc -box $box -output_file $scratch -marker_name route_check
  set category [$block findMarkerCategory route_check]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  if {![file exists $scratch]} {
    error "route check: the checker wrote no report for window $box"
  }
  set channel [open $scratch]
  set text [string trimright [read $channel] "\n"]
  close $channel
  set lines [expr {$text eq "" ? {} : [split $text "\n"]}]
  if {[llength $lines] % 3 != 0} {
    error "route check: [llength $lines] lines in the report of window $box, not three a marker"
  }
  set markers {}
  foreach {type_line source_line box_line} $lines {
    if {![regexp {^violation type: (.+)$} $type_line -> type]
        || ![regexp {^\s*srcs:(.*)$} $source_line -> sources]
        || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box_line -> x1 y1 x2 y2 layer]} {
      error "route check: unparsed marker in window $box: $type_line | $source_line | $box_line"
    }
    lappend markers [list $type $layer $x1 $y1 $x2 $y2 [string trim $sources]]
  }
  return $markers
}

# FIRST PASS
# Windows overlap by 1 um; the whole tile at once took over 40 GB.
set step [expr {int($window_microns * $dbu)}]
set markers {}
set marked_windows {}
set windows 0
set start [clock seconds]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
    set box [list [expr {max($x - $dbu, [$die xMin])}] [expr {max($y - $dbu, [$die yMin])}] \
      [expr {min($x + $step + $dbu, [$die xMax])}] [expr {min($y + $step + $dbu, [$die yMax])}]]
    set found [run_checker $box]
    foreach marker $found {
      if {$marker ni $markers} {
        lappend markers $marker
      }
    }
    if {[llength $found] > 0} {
      lappend marked_windows [list $box $found]
    }
    incr windows
  }
}

# SECOND AND THIRD PASSES
# The grid is moved in memory only; nothing is written.
proc set_grid_shift {gcells} {
  global grid_x grid_y block
  set grid [$block getGCellGrid]
  lassign $grid_x x0 xcount xstep
  lassign $grid_y y0 ycount ystep
  set extra [expr {$gcells == 0 ? 0 : $gcells + 1}]
  $grid resetGrid
  $grid addGridPatternX [expr {$x0 - $gcells * $xstep}] [expr {$xcount + $extra}] $xstep
  $grid addGridPatternY [expr {$y0 - $gcells * $ystep}] [expr {$ycount + $extra}] $ystep
}

proc same_marker {a b} {
  lassign $a type_a layer_a ax1 ay1 ax2 ay2
  lassign $b type_b layer_b bx1 by1 bx2 by2
  return [expr {$type_a eq $type_b && $layer_a eq $layer_b
    && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridPatternX 0]
set grid_y [$grid getGridPatternY 0]
set confirmed {}
foreach window $marked_windows {
  lassign $window box found
  foreach shift {2 4} {
    set open_markers [lmap marker $found {expr {$marker in $confirmed ? [continue] : $marker}}]
    if {[llength $open_markers] == 0} {
      break
    }
    set_grid_shift $shift
    set others [run_checker $box]
    set_grid_shift 0
    foreach marker $open_markers {
      foreach other $others {
        if {[same_marker $marker $other]} {
          lappend confirmed $marker
          break
        }
      }
    }
  }
}
set standing [lmap marker $markers {expr {$marker in $confirmed ? $marker : [continue]}}]
set tiling_only [lmap marker $markers {expr {$marker in $confirmed ? [continue] : $marker}}]
set seconds [expr {[clock seconds] - $start}]

# REPORT
set channel [open $report w]
puts $channel "level            $::env(FLOW_LEVEL)"
puts $channel "database         $::env(FLOW_IN)"
puts $channel "area             [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] um"
puts $channel "windows          $windows of $window_microns um"
puts $channel "markers          [llength $markers] in the first pass"
puts $channel "standing         [llength $standing]"
puts $channel "grid only        [llength $tiling_only] (not found with the grid moved by 2 or 4 cells)"
puts $channel "seconds          $seconds"
foreach {label list} [list standing $standing "grid only" $tiling_only] {
  foreach marker $list {
    lassign $marker type layer x y - - sources
    puts $channel [format "%-10s %-22s %-4s (%s, %s) um  %s" $label $type $layer $x $y $sources]
  }
}
close $channel
puts "route check: [llength $standing] markers standing, [llength $tiling_only] on one grid only, $seconds s"
if {[llength $standing] > 0} {
  error "route check: [llength $standing] markers stand on a second grid, see $report"
}
