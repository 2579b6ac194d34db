source flow/common.tcl
source flow/write_layout.tcl

# A second session on the ECO's database, since extraction drops the
# router's patches from the database that it runs in.
read_db $::env(FLOW_OUT)
# RVT serves the hold swap, whose RVT Liberty at FF lacks a few
# combinational groups that the SS one has (STA-1111).
suppress_message STA 1111
read_timing_views {ss ff} {LVT SLVT RVT}
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
set_propagated_clock [all_clocks]
set eco_base [file rootname $::env(FLOW_OUT)]
read_spef -corner ss $eco_base.spef
read_spef -corner ff $eco_base.spef
unset_case_analysis [get_ports scan_en]

# SETUP ON THE NEW WIRES
# Repair had left setup at +3.0 ps on global routes, and the record loop
# read -19.0 ps on the extraction of the new wires in run top-enable-copy
# (27 endpoints at u_merge.leader_key and oldest_wave). Cells on the
# failing paths move to SLVT. A change of flavour keeps every wire and pin,
# so the ECO's parasitics stand for this database too.
set slvt_routed 1
set slvt_recover 0
source flow/slvt_swap.tcl

# SLEW ON THE NEW WIRES
# The drivers of pins over the slew limit on the extraction move to SLVT.
# Two scan enable buffers' inputs read 0.342 ns against 0.32 in run
# top-enable-copy.
set slew_swapped 0
tee -quiet -variable slews {report_check_types -max_slew -violators}
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach inst [get_cells -of_objects $driver] {
    set cell [get_property $inst ref_name]
    if {[string match *_ASAP7_75t_L $cell] && ![string match ICG* $cell] && ![string match *DFF* $cell] && ![string match SDF* $cell]} {
      replace_cell [get_full_name $inst] [regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL}]
      incr slew_swapped
    }
  }
}
puts "slew: $slew_swapped drivers to SLVT"

# HOLD ON THE NEW WIRES
# The ECO repairs hold with 16 ps of margin on the finish stage's
# extraction, and routing every signal net again took most of it: in run
# top-enable-copy sign-off read +2.0 ps at FF on the tiles' return data
# into the merge slots, where flat timing with the tiles' netlists read
# -6.0 ps. Paths under 10 ps of hold on the ECO's own extraction get
# slower flavours here, which keep every wire.
set hold_flavour_margin 10.0
set hold_flavour_setup_floor 5.0
set hold_flavour_slew 250.0
source flow/hold_flavour.tcl

# DATABASE, DEF AND NETLIST
write_layout $::env(FLOW_OUT) 0

# REPORT
# The ECO session's own lines are kept.
set channel [open $eco_base.rpt]
set stage_lines {}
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
    lappend stage_lines $line
  }
}
close $channel
lappend stage_lines "slvt after routing $slvt_swapped for setup, $slew_swapped for slew"
lappend stage_lines "slower flavour     $hold_swapped for hold, $hold_reverted taken back"
set_case_analysis 0 [get_ports scan_en]
source flow/stage_report.tcl
