# DESIGN
set design wfm_tile
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_liberty_dir $platform_dir/lib/NLDM
set kit_lef_dir $platform_dir/lef

# The kit ships most Liberty files gzipped. make unpacks them here, once per run folder.
set liberty_dir $flow_dir/lib

# LIBRARIES BY CORNER AND VT
set vts {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set macros {fakeram_256x128 fakeram_256x64}

proc liberty_files {corner {vt_list {LVT RVT SLVT}} {with_macros 1}} {
    set files {}
    foreach vt $vt_list {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        }
        lappend files $::kit_liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    if {$with_macros} {
        # The macros have one typical view, used at every corner with a 10 % derate in the constraints.
        foreach macro $::macros {
            lappend files $::kit_liberty_dir/$macro.lib
        }
    }
    return $files
}

# LEF
set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs $kit_lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs $kit_lef_dir/$macro.lef
}

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L
set register_cell DFFHQNx1_ASAP7_75t_L
set scan_register_cell SDFHx1_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Weak and fractional drives are kept out to ease routing. Of the sequential
# cells only DFFHQNx1 is mapped, because it alone has a scan twin (SDFHx1).
# Clock gates, reset synchronizers and scan flops come from the RTL wrappers or
# the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# LAYERS
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M5
set clock_layer_top M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# M6 SUPPLY STRAPS
# The floorplan keeps edge pins off these rows, so both stages read them here.
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 0.513

# OPENROAD SESSION
proc read_kit {{corner_list SS}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    # The kit's SIMPLE libraries carry timing groups on output pins, which the
    # timer ignores with one warning each.
    suppress_message STA 1212
    # Corners are always named, so that reports can ask for one by name. A
    # session loads one corner wherever a divided clock's latency matters:
    # with both loaded, the fast corner gets the slow latency up to the
    # divider and shows hold misses that a one-corner analysis does not.
    set ::loaded_corners $corner_list
    define_corners {*}$corner_list
    foreach corner $corner_list {
        foreach lib [liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set_thread_count $::threads
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival that the timer gives
# when the SDC is read, so a session reads it once its parasitics are in
# place, and again whenever they change. Read ahead of the routed database's
# parasitics, the reference register stood 38 ps off the mean, and a
# result_in path read +23.4 ps of setup where sign-off reads -15.1 (run R16).
# In func the scan enable stays free, so that shift paths get hold repair.
proc read_constraints {mode} {
    set ::clock_tree_built 1
    read_sdc constraints/wfm_tile_$mode.sdc
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
    }
    set_propagated_clock [all_clocks]
}

# ELECTRICAL REPAIR
# test_mode selects the clock muxes and the reset bypasses, and is held
# constant in either mode, so repair would leave its nets alone. They are
# repaired with it free. The margins cover the step from estimated to
# extracted parasitics (83 pins up to 17 % over the slew limit in run R16).
proc repair_electrical {mode} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 20 -cap_margin 10
    read_constraints $mode
}
