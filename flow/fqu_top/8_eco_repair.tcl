source flow/common.tcl
source flow/write_layout.tcl

# ROUTING REPAIR ON THE ECO'S DATABASE
# A third session on the database that the flavour session wrote. Each
# entry below names a signal net, the two pins that it must join (so that
# an entry written for one build cannot touch another net of a later one),
# the spot it is taken back from, and its new wires as DEF paths in
# database units: a segment, a via, or a patch. The net's wires are
# replaced by these; every other wire stays. The router's checker then
# reads a window around each spot, and the session extracts the database
# again, so that the parasitics follow the new wires.
#
# net13816 (hold13817/Y to hold14259/A, an ECO hold buffer chain): its M3
# stub at x = 187.461 um began at a via 33 nm above the end of the scan
# enable's M3 stub on the next track (net9262, x = 187.497 um), a
# corner-to-corner spacing violation on M3 at (187.479, 164.058) um that
# the router's own final count (0) did not include and that sign-off's
# routing check and DRC (M3.S.6) reported in run release-1.0-clean. The
# hold buffer net, with two pins, is the one taken back; the scan enable
# net, with 35, keeps the wires on which its slew was repaired. Its M4
# runs on along its track to x = 188.001 um and drops there by one via
# onto its own M3 stub over the load pin, which removes the stub at
# 187.461 and the M2 jog: the track is free on M4 between, and on M3 the
# nearest wire end is 144 nm below the new via (net _10475_, x = 187.965).
# The pin stacks and their patches stay as the router drew them.
#
# Routing the net again with the detailed router was tried first and did
# not serve: with the other wires kept, the router's pin access left scan
# enable pins of nets that the repair had not touched without an access
# point (DRT-1231; u_ingest.entry_data[179]/SE, and once that net was
# unrouted too, u_merge.g_store[1].g_slot[27].data[14]/SE), and with the
# access points that the database keeps (-no_pin_access) its guide reader
# stopped on nets whose guides no longer cover their pins.
set repair_nets {
  {net13816 hold13817/Y hold14259/A {187.479 164.058} {
    {M3 {183789 164076} {* 164079}}
    {M3 {188001 164076} {* 164511}}
    {M4 {183789 164076} {188001 *}}
    {M3 {183789 164076} via VIA34}
    {M1 {183789 164079} via VIA12}
    {M2 {183789 164079} via VIA23}
    {M3 {188001 164076} via VIA34}
    {M1 {188001 164511} via VIA12}
    {M2 {188001 164511} via VIA23}
    {M3 {183789 164076} rect {-9 -20 9 0}}
    {M2 {183789 164079} rect {-23 -9 0 9}}
    {M2 {188001 164511} rect {0 -9 23 9}}
  }}
}

read_db $::env(FLOW_OUT)
suppress_message STA 1111
read_timing_views {ss ff} {LVT SLVT RVT}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# One DEF path: a layer, a start point, then a second point, a via or a
# patch.
proc encode_path {encoder path} {
  lassign $path layer_name start kind arg
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "repair: no layer $layer_name"
  }
  lassign $start x y
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  if {$kind eq "via"} {
    set via [[ord::get_db_tech] findVia $arg]
    if {$via eq "NULL"} {
      error "repair: no via $arg"
    }
    $encoder addTechVia $via
  } elseif {$kind eq "rect"} {
    $encoder addRect {*}$arg
  } else {
    lassign $kind x2 y2
    $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
  }
}

set repaired 0
set windows {}
foreach entry $repair_nets {
  lassign $entry name from to spot paths
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "repair: net $name is not in this database"
  }
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  if {$pins ne [lsort [list $from $to]]} {
    error "repair: net $name joins $pins, not $from and $to"
  }
  if {[$net getWire] eq "NULL"} {
    error "repair: net $name has no wires"
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    encode_path $encoder $path
  }
  $encoder end
  set xs {}
  set ys {}
  foreach path $paths {
    lappend xs [lindex $path 1 0]
    lappend ys [lindex $path 1 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend windows [list $name [list [expr {[lindex $xs 0] - 2000}] [expr {[lindex $ys 0] - 2000}] \
    [expr {[lindex $xs end] + 2000}] [expr {[lindex $ys end] + 2000}]]]
  puts "repair: $name ($from to $to) near $spot um drawn again, [llength $paths] paths"
  incr repaired
}

# The router's checker, on a window of 2 um around each new wire. Only
# the markers that name the repaired net count here: on the database before
# the repair, this window held two, the violation above and a corner
# spacing on M3 between net9043 and a clock leaf net at (185.53, 165.88) um
# (ends 36 nm apart on neighbouring tracks), which sign-off's routing check
# and DRC did not report.
set eco_base [file rootname $::env(FLOW_OUT)]
set markers 0
foreach window $windows {
  lassign $window name box
  set report_file ${eco_base}_repair_$name.rpt
  drt::check_drc -box $box -output_file $report_file -marker_name repair_$name
  set category [$block findMarkerCategory repair_$name]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set channel [open $report_file]
  set own 0
  set other 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {"net:$name" in $sources} {
        incr own
      } else {
        incr other
      }
    }
  }
  close $channel
  puts "repair: $name window $box, $own markers on the net, $other on other nets"
  incr markers $own
}
if {$markers > 0} {
  error "repair: the router's checker found $markers markers on the repaired nets"
}

# DATABASE, DEF, NETLIST AND PARASITICS
set report_lines {}
set channel [open $eco_base.rpt]
set keep 0
foreach line [split [read $channel] "\n"] {
  if {[string match "cell area*" $line]} {
    set keep 1
    continue
  }
  if {$keep && $line eq ""} {
    break
  }
  if {$keep} {
    lappend report_lines $line
  }
}
close $channel
write_layout $::env(FLOW_OUT) 1

# REPORT
# The ECO and flavour sessions' own lines are kept.
set stage_lines $report_lines
lappend stage_lines "routing repair     $repaired nets drawn again, $markers markers around them"
set_case_analysis 0 [get_ports scan_en]
source flow/stage_report.tcl
