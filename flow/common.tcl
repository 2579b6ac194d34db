# PLATFORM
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# LEVEL AND PATHS
set level $::env(FLOW_LEVEL)
set build_dir build/$level
set constraints_dir constraints/$level

# PHYSICAL VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_macros {fakeram7_64x256 fakeregfile_128x64}
set macro_lefs {}
foreach macro $sram_macros {
    lappend macro_lefs $platform_dir/lef/$macro.lef
}
set tile_views_dir build/fqu_tile/views
if {$level eq "fqu_top"} {
    lappend macro_lefs $tile_views_dir/fqu_tile.lef
}

# LIBERTY BY CORNER AND FLAVOUR
# libs(CORNER,VT) holds one flavour's cells, libs(CORNER) the LVT base
# flavour with the macros. The SRAMs have a typical view only, so it
# stands at every corner, derated in the SDC.
foreach corner {ss tt ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        set libs($corner,$vt) [list \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    set libs($corner) $libs($corner,LVT)
    foreach macro $sram_macros {
        lappend libs($corner) $lib_dir/$macro.lib
    }
    if {$level eq "fqu_top"} {
        lappend libs($corner) $tile_views_dir/fqu_tile_$corner.lib
    }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# CELL CHOICE
# The small drives are barred to ease routing, as in the platform. Flops
# map to DFFHQN only, because the scan swap has an SDFH twin for it alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L

# READERS
# Technology, cells and macros, for a session that starts from a netlist.
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# Liberty of the named corners, the first being the one for setup repair.
proc read_timing_views {corners {flavours LVT}} {
    # The kit's Liberty has timing groups on output pins, which are harmless.
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::libs($corner) {
            read_liberty -corner $corner $lib
        }
        foreach vt $flavours {
            if {$vt eq "LVT"} continue
            foreach lib $::libs($corner,$vt) {
                read_liberty -corner $corner $lib
            }
        }
    }
}
