proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::env(FLOW_LEVEL) fqu_top
source flow/common.tcl

# One corner a session, since with several loaded the clock latencies mix
# corners. The parasitics are those of sign-off's own extraction.
set corner [setting FLAT_CORNER ss]
set mode [setting FLAT_MODE func]
set extraction_corner [string toupper $corner]
set top_netlist [setting FLAT_TOP_NETLIST build/fqu_top/8_eco.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/fqu_tile/8_eco.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/fqu_top/parasitics/$extraction_corner.spef]
set tile_spef [setting FLAT_TILE_SPEF build/signoff/fqu_tile/parasitics/$extraction_corner.spef]
set sdc_files [setting FLAT_SDC [list constraints/fqu_top/$mode.sdc constraints/fqu_top/scan.sdc]]
set clocks [setting FLAT_CLOCKS propagated]
puts "flat timing: $corner $mode, $top_netlist with $tile_netlist, clocks $clocks"
puts "flat timing: parasitics $top_spef and $tile_spef"
puts "flat timing: constraints $sdc_files"

# LIBERTY
# Every flavour at this corner, and the SRAMs' typical view, which the
# constraints derate.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach lib $libs($corner,$vt) {
    read_liberty $lib
  }
}
foreach macro $sram_macros {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design fqu_top
set tiles [get_cells -filter "ref_name == fqu_tile" *]
if {[llength $tiles] != 8} {
  error "flat timing: found [llength $tiles] tile instances, not 8"
}

# PARASITICS
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# CONSTRAINTS
# Before the clock tree the clocks stay ideal, since an unbuffered clock net
# would give latencies of nanoseconds.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SETUP AND HOLD
set failed 0
set figures {}
foreach {check side} {setup max hold min} {
  puts "\nFLAT [string toupper $check] $corner $mode"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
  if {$worst < 0} {
    set failed 1
  }
}

# SRAM CLOCK LEAD
# The lead is the band registers' clock arrival less the SRAM's. Input hold
# at the SRAM sets its least value and hold on the SRAM's read data its
# largest, each the lead of the worst path less or plus that path's slack.
# In shift the scan enable blocks every read path.
puts "\nFLAT SRAM CLOCK LEAD $corner $mode (ps)"
puts [format "%-40s %9s %9s %9s %9s %9s %9s" SRAM "lead in" "hold in" "lead out" "hold out" "least" "largest"]
set picoseconds 1e12
foreach sram [get_cells -filter "ref_name =~ fake*" *] {
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set row [list [get_full_name $sram]]

  # Each search frees the paths of the one before, so read them at once.
  set into [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1] 0]
  if {$into eq ""} {
    puts "flat timing: [get_full_name $sram] has no timed input"
    set failed 1
    continue
  }
  set lead_in [expr {([$into source_clk_latency] - [$into target_clk_delay]) * $picoseconds}]
  set slack_in [get_property $into slack]
  lappend row [format %.1f $lead_in] [format %.1f $slack_in]

  set from [lindex [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1] 0]
  if {$from ne ""} {
    set lead_out [expr {([$from target_clk_delay] - [$from source_clk_latency]) * $picoseconds}]
    set slack_out [get_property $from slack]
    lappend row [format %.1f $lead_out] [format %.1f $slack_out]
    lappend row [format %.1f [expr {$lead_in - $slack_in}]] [format %.1f [expr {$lead_out + $slack_out}]]
  } elseif {$mode eq "shift"} {
    lappend row none none [format %.1f [expr {$lead_in - $slack_in}]] none
  } else {
    puts "flat timing: [get_full_name $sram] has no timed read path"
    set failed 1
    continue
  }
  puts [format "%-40s %9s %9s %9s %9s %9s %9s" {*}$row]
}

# VERDICT
puts ""
foreach figure $figures {
  puts "flat timing: $corner $mode $figure"
}
if {$failed} {
  puts "flat timing: FAIL at $corner in $mode"
  exit 1
}
puts "flat timing: PASS at $corner in $mode"
exit 0
