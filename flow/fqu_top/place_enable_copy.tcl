# CLOCK GATE ENABLE COPIES
# A merge slot's clock gate is enabled by the tile's return valid, through
# the same two gates (take, then the slot's index and wave decode) that
# also feed the merge's pending and filled state. The placer put that
# shared logic by the state, in the middle of the band, so that in run
# release-1.0 the fourth tile's return valid ran 95 um west to the decode
# and came back 170 um east to the slot's gate copies, and missed setup at
# the gate copies' enables by 20.2 ps at SS after the ECO
# (u_merge.g_store[0].g_slot[27].u_gate.u_icg_copy17/ENA).
#
# Every clock gate whose enable logic reaches back to a tile's output and
# also feeds other loads gets a copy of that logic of its own, from the
# same registers and pins, so that the placer can put the copy by the gate.
# The copy ends at registers, ports and block pins, and at most
# enable_copy_depth cells deep; a deeper cone is left shared.
set enable_copy_depth 4
set block [ord::get_db_block]

proc enable_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc enable_driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc enable_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    return 0
  }
  return [expr {![string match DFF* [$master getName]] && ![string match SDF* [$master getName]]
    && ![string match ICG* [$master getName]] && ![string match DLL* [$master getName]]
    && ![string match DHL* [$master getName]] && ![string match TIE* [$master getName]]}]
}

# The cone's cells from the net back, driver first, and whether it reaches
# a block's output. An empty list means the cone is deeper than allowed.
proc enable_cone {net depth} {
  global enable_copy_depth
  set driver [enable_driver $net]
  if {$driver eq "NULL"} {
    return [list {} 0]
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list {} 1]
  }
  if {![enable_is_logic $inst]} {
    return [list {} 0]
  }
  if {$depth >= $enable_copy_depth} {
    return [list DEEP 0]
  }
  set cone [list $inst]
  set from_block 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [enable_cone [$iterm getNet] [expr {$depth + 1}]] cells reaches
    if {$cells eq "DEEP" || "DEEP" in $cells} {
      return [list DEEP 0]
    }
    lappend cone {*}$cells
    set from_block [expr {$from_block || $reaches}]
  }
  # Sorted by instance name: the handles' own strings hold memory
  # addresses, so sorting them numbered the copies in a different order
  # from one run to the next, and placement then parted from equal inputs.
  set block [ord::get_db_block]
  set names [lsort -unique [lmap inst $cone {$inst getName}]]
  return [list [lmap name $names {$block findInst $name}] $from_block]
}

set enable_copies 0
set enable_copy_cells 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable_iterm [$gate findITerm ENA]
  set enable_net [$enable_iterm getNet]
  if {$enable_net eq "NULL" || [llength [$enable_net getITerms]] <= 2} {
    continue
  }
  lassign [enable_cone $enable_net 0] cone from_block
  if {!$from_block || [llength $cone] == 0 || "DEEP" in $cone} {
    continue
  }
  # Copies of the cone's cells, each with an output net of its own; inputs
  # from the cone's cells go to their copies, the rest to the same nets.
  set copy_net [dict create]
  set copies [dict create]
  foreach inst $cone {
    set name "[$inst getName]_enable_copy[incr enable_copy_cells]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name 0 [$inst getModule]]
    dict set copies $inst $copy
    set output [enable_driver_iterm_of $inst]
    set net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    dict set copy_net [[$output getNet] getName] $net
  }
  foreach inst $cone {
    set copy [dict get $copies $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $copy_net [$net getName]]} {
        set net [dict get $copy_net [$net getName]]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $enable_iterm disconnect
  $enable_iterm connect [dict get $copy_net [$enable_net getName]]
  incr enable_copies
}
puts "clock gate enable copies: $enable_copies gates, $enable_copy_cells cells"
