source flow/common.tcl

read_db $::env(FLOW_IN)
read_timing_views {ss ff}
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
source $rc_script

# The platform estimates clock wires at 51 ohm/um, close to M2. The trunk
# runs on M5 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# MACRO CLOCK PINS
# The tree builder puts every macro on one branch ahead of the registers:
# the SRAMs would then lead the band's registers by about a tile's
# insertion delay, and their read data would break hold at SS, while its
# delay buffers behind the tiles' branch would leave the clock gates far
# ahead of the registers that drive their enables. The tiles and the SRAMs
# therefore stay off the tree while the band's trees are built, and join
# them afterwards.
set block [ord::get_db_block]
set sram_clock_pins [dict create]
set tile_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$master in $sram_macros && $pin in {clk wclk rclk}} {
      dict lappend sram_clock_pins $inst $iterm
      $iterm disconnect
    } elseif {$master eq "fqu_tile" && $pin eq "clk"} {
      lappend tile_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# BAND CLOCK TREES
set gate_fanout 24
set gate_span 40.0
source flow/fqu_top/cts_gate_split.tcl
source flow/fqu_top/cts_scan_enable.tcl

# SCAN CHAINS
# Stitched after the gate split, so that each copy's registers follow one
# another in a chain.
source flow/scan_stitch.tcl

# The top's own chains start at scan inputs that the netlist leaves unread,
# so their ports had no buffer at placement. Each gets one beside its pin.
# Then every scan port's net stays out of repair, as the other ports' nets
# do from placement on.
set db [ord::get_db]
foreach chain [dict keys $chain_lengths] {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set port_buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_in_buffer_$chain]
  set buffered_net [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $buffered_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $port_buffer setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# apb_clk gets its own small tree. The gates form clusters of at most 8
# within 25 um, which spread their arrivals over 55 ps at SS where the
# builder's default of 4 within 50 um spread them over 70. Dummy loads are
# left out, because the builder picks them from every loaded corner and
# stops on a fast-corner cell that has no master. The subtrees' root nets
# keep the default rule: with double spacing on the roots under some 1,360
# gate copies, global routing of the merge did not converge in 30 rounds.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
set gate_slew_bound 65.0
source flow/fqu_top/cts_gate_size.tcl
source flow/fqu_top/cts_skew_trim.tcl

# TILE BRANCH
source flow/fqu_top/cts_tile_branch.tcl
detailed_placement

set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
read_sdc $constraints_dir/scan.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Each SRAM gets a buffer beside its clock pins, fed from the register tree
# where the clock arrives about 40 ps at FF ahead of the band's registers.
# The lead saves hold buffers on the SRAMs' inputs, which need 50 ps of
# hold. It must stay well below a tile's insertion delay, or the SRAMs'
# read data break hold at the capturing registers.
set sram_lead 40.0
set tap_reach 60.0
source flow/fqu_top/cts_sram_lead.tcl

# REPAIR
# Both corners are repaired, setup at SS and hold at FF above all. The
# hold margin of 8 ps covers what the extracted wires took from the
# estimate in the tile's trial run.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
# No optimize_mirroring: in two builds from equal databases it flipped one
# trim buffer differently at the clock tree stage (21,830 and 21,829
# instances mirrored, every other line of the logs equal), and every stage
# after it parted. Cells keep the orientation of their rows.
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(FLOW_OUT)

set stage_lines [lmap {chain length} $chain_lengths {format "scan chain %d       %d flops" $chain $length}]
lappend stage_lines {*}[clock_report]
source flow/stage_report.tcl
