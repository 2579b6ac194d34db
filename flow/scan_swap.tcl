set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: [$block getName] has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]

# SWAP FLOPS
# The tie net is dont_touch so that repair_design leaves it alone until the
# chains are stitched and every SI gets its real driver.
set tie_net NULL
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "scan swap: SDFHx$drive$suffix is not loaded"
  }

  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block scan_in_tie_low]
    set tie_inst [odb::dbInst_create $block [$db findMaster TIELOx1$suffix] scan_in_tie_low]
    [$tie_inst findITerm L] connect $tie_net
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $tie_net
  dict incr swapped "$master_name -> [$scan_master getName]"
}

if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 1
}

# UNSCANNABLE SEQUENTIALS
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}
if {[llength $unscannable] > 0} {
  puts "scan swap: [llength $unscannable] sequential cells without a scan twin, first ones:"
  foreach entry [lrange $unscannable 0 9] {
    puts "  $entry"
  }
  error "scan swap: [llength $unscannable] flops left unscanned in [$block getName]"
}

# COUNTS
set scan_swap_total 0
dict for {swap count} $swapped {
  puts [format "scan swap: %-44s %6d" $swap $count]
  incr scan_swap_total $count
}
puts "scan swap: $scan_swap_total flops swapped in [$block getName], SE on [$scan_enable_net getName], SI tied low"
