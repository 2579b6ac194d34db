# The clock's arrival at a pin in ps, midway between early and late, as the
# SDC measures the registers' mean.
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The tile's own insertion delay at a corner, midway between the shortest
# and the longest clock path that its Liberty view states.
proc tile_insertion {corner} {
  global tile_views_dir
  set channel [open $tile_views_dir/fqu_tile_$corner.lib]
  set liberty [read $channel]
  close $channel
  set found [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty]
  foreach {match kind value} $found {
    set delay($kind) $value
  }
  if {![info exists delay(min)] || ![info exists delay(max)]} {
    error "tile view $corner states no clock tree path"
  }
  return [expr {($delay(min) + $delay(max)) / 2}]
}

proc tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fqu_tile"} {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}

# The band's registers against the tiles' own registers: positive when the
# band is late.
proc tile_offset {corner} {
  set arrivals [lmap pin [tile_clock_pins] {clock_arrival $pin $corner}]
  set tile_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {[mean_clock_arrival clk $corner] - $tile_mean - [tile_insertion $corner]}]
}

proc worst_hold {corner direction cells} {
  tee -quiet -variable paths [list report_checks -path_delay min -scenes $corner $direction $cells -format end]
  set worst ""
  foreach line [split $paths "\n"] {
    if {[regexp {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)} $line -> slack] || [regexp {\s(-?\d+\.\d+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Registers on the sampler's port paths, whose clock must stay within 5%
# of the period of the registers' mean.
proc port_register_pins {} {
  set inputs [get_ports {req_valid req_data* req_lane_mask* req_tex* req_gran* resp_ready}]
  set outputs [get_ports {req_ready resp_valid resp_data*}]
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend pins [get_full_name $cell]/CLK
    }
  }
  return [lsort -unique $pins]
}

# The tiles' clock pins against the band's registers, the SRAMs' clock lead
# over the band's registers, and the hold slack on both sides of the SRAMs:
# into their inputs, which the lead helps, and from their read data, which
# the lead costs.
proc clock_report {} {
  global sram_macros
  set lines {}
  foreach corner {ss ff} {
    set register_mean [mean_clock_arrival clk $corner]
    set arrivals [lmap pin [tile_clock_pins] {clock_arrival $pin $corner}]
    lappend lines [format "band registers (%s)  %.1f ps mean" $corner $register_mean]
    lappend lines [format "tile clock pins (%s) %.1f to %.1f ps, insertion %.1f ps, band offset %+.1f ps" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tile_insertion $corner] [tile_offset $corner]]
  }

  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_macros} {
      lappend srams $inst
    }
  }
  foreach corner {ss ff} {
    set register_mean [mean_clock_arrival clk $corner]
    foreach inst $srams {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
          set arrival [clock_arrival [$iterm getName] $corner]
          lappend lines [format "sram clock (%s)      %-44s %6.1f ps, lead %5.1f ps" $corner [$iterm getName] \
            $arrival [expr {$register_mean - $arrival}]]
        }
      }
    }
  }
  set port_pins [port_register_pins]
  foreach corner {ss ff} {
    set register_mean [mean_clock_arrival clk $corner]
    set offsets [lmap pin $port_pins {expr {[clock_arrival $pin $corner] - $register_mean}}]
    lappend lines [format "port registers (%s)  %d, %+.1f to %+.1f ps from the mean" $corner [llength $port_pins] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  set sram_cells [get_cells [lmap inst $srams {$inst getName}]]
  foreach corner {ss ff} {
    lappend lines [format "sram input hold (%s)  %s ps" $corner [worst_hold $corner -to $sram_cells]]
    lappend lines [format "sram output hold (%s) %s ps" $corner [worst_hold $corner -from $sram_cells]]
  }
  return $lines
}
