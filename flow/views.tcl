source flow/common.tcl

set corner $::env(FLOW_CORNER)
set views_dir $::env(FLOW_OUT)
file mkdir $views_dir

read_db $::env(FLOW_IN)
read_timing_views $corner
source $rc_script

# CLOCKS
# A database from before the clock tree has the port driving the sinks
# directly, and its clock stays ideal. After the tree it is propagated.
set clock_tree_built 0
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[string match {*BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set clock_tree_built 1
    }
}

# CONSTRAINTS
# The SDC leaves the clock pin without a driving cell for the views.
set block_views 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc

# The view carries the scan arcs as well as the functional ones, so the scan
# enable is left free. The top derates the block as one cell, so the view
# carries no derate of its own.
unset_case_analysis [get_ports scan_en]
unset_timing_derate

# VIEWS
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    write_verilog $views_dir/$level.v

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
set report [open $build_dir/views_$corner.rpt w]
puts $report "level          $level"
puts $report "corner         $corner"
puts $report "source         $::env(FLOW_IN)"
puts $report "clock tree     [expr {$clock_tree_built ? "propagated" : "ideal"}]"
puts $report "liberty        $views_dir/${level}_$corner.lib"
close $report
