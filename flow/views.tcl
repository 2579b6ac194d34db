source flow/common.tcl
source flow/early_outputs.tcl

set corner $::env(FLOW_CORNER)
set views_dir $::env(FLOW_OUT)
file mkdir $views_dir

# Each view comes from a session with its own corner alone. With several
# corners loaded, every view would get the slow corner's clock-to-output,
# which hides hold misses at the top.
read_db $::env(FLOW_IN)
# Every flavour is read: the tile's ECO leaves RVT cells (two of them on
# the path from rst_n), and a view without their Liberty has no arc at
# rst_n, so that the top would not time the reset paths into the tiles.
read_timing_views $corner {LVT SLVT RVT}
read_spef [file rootname $::env(FLOW_IN)].spef

# CONSTRAINTS
# The SDC's port drivers are held back while the views are written. A view
# counts the clock pin's driving cell into every one of its arcs, and an
# input's into that input's arcs, which had made the tile's input setup
# 4.5 to 16.0 ps too pessimistic at SS and its input hold as much too
# optimistic, while the top times its own drivers.
set ::clock_tree_built 1
set ::block_views 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The view carries the scan arcs as well as the functional ones, so the scan
# enable is left free. The top derates the block as one cell, so the view
# carries no derate of its own.
unset_case_analysis [get_ports scan_en]
unset_timing_derate

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# FAST VIEW: EARLY CLOCK-TO-OUTPUT
# At FF, where the top checks hold, the view read ret_data[54] at 224.3 ps
# where the database's earliest arrival is 210.1 ps (falling output, 5 fF),
# and the top's repair missed hold on the return data that flat timing
# found. The fast view's tables are moved earlier by the difference at the
# SDC's port load (flow/early_outputs.tcl). Setup at FF is then read up to
# that much optimistic, where the top has about 300 ps of slack.
set early_shifts {}
if {$corner eq "ff"} {
  set view_load 5.0
  set_load $view_load [all_outputs]
  read_spef [file rootname $::env(FLOW_IN)].spef
  set early_shifts [early_clock_to_output $views_dir/${level}_$corner.lib [early_output_arrivals] $view_load]
  if {[llength $early_shifts] == 0} {
    error "views: no clock-to-output table of the fast view was matched"
  }
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$level.v

  # The block routes signals up to M5 and has only its grid above, which
  # the supply pins already cover. Blocking those layers whole would keep
  # the top's wires off the straps' gaps, so their obstructions are dropped.
  set channel [open $views_dir/$level.lef]
  set lef [read $channel]
  close $channel
  regsub -all {\n    LAYER (M6|M7|M8|M9|Pad) ;\n(     RECT [^\n]*\n)+} $lef "\n" lef
  set channel [open $views_dir/$level.lef w]
  puts -nonewline $channel $lef
  close $channel
}

# REPORT
set insertion [mean_clock_arrival clk]
set report [open $build_dir/views_$corner.rpt w]
puts $report "level          $level"
puts $report "corner         $corner"
puts $report "source         $::env(FLOW_IN)"
puts $report [format "clock latency  %.1f ps mean at the registers" $insertion]
puts $report "liberty        $views_dir/${level}_$corner.lib"
if {[llength $early_shifts]} {
  set sorted [lsort -real $early_shifts]
  puts $report [format "early clock-to-output  %d tables, moved %.1f to %.1f ps" \
    [llength $early_shifts] [lindex $sorted 0] [lindex $sorted end]]
}
close $report
