# ------------------------------------------------------------------
# config.tcl  Flow settings of rlm_sinr by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------

set design_name     rlm_sinr
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set flow_dir        build/flow
set report_dir      $flow_dir/reports
set thread_count    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters   {fakeram_256x128 fakeregfile_128x64}
set macro_lefs      {}
set macro_libs      {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Cell flavours, the first one gives the flops and tie cells
set vt_flavours     {LVT SLVT}
set vt_suffix       L

# Liberty of one corner (SS, TT or FF): standard cells, the RVT buffer
# that the SDC names as port driver, then the macros. The kit ships
# most of them gzipped, and ABC reads no gzip, so they are unpacked
# once under build/.
proc corner_libs {corner} {
    global platform_dir flow_dir vt_flavours macro_libs
    set names {}
    foreach vt $vt_flavours {
        lappend names AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
            OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 SEQ_${vt}_${corner}_nldm_220123
    }
    lappend names INVBUF_RVT_${corner}_nldm_220122

    file mkdir $flow_dir/lib
    set libs {}
    foreach name $names {
        set kit_file $platform_dir/lib/NLDM/asap7sc7p5t_$name.lib
        set plain $flow_dir/lib/asap7sc7p5t_$name.lib
        if {[file exists $kit_file]} {
            set plain $kit_file
        } elseif {![file exists $plain]} {
            exec gzip -dc $kit_file.gz > $plain.part
            file rename -force $plain.part $plain
        }
        lappend libs $plain
    }
    return [concat $libs $macro_libs]
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set clock_period_ps 889
set unit_instances  {u_ingest u_cov u_smooth_inv u_engine u_eesm u_output}

# Units with slack, mapped for area
set relaxed_units   {u_ingest u_cov u_output}

# Units mapped with one restructuring round of the speed script
set one_round_units {u_smooth_inv}

# DFFHQx4 has Q where every scan flop has QN only, so it is barred
# to keep every register swappable for SDFH.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
set tie_low_cell    TIELOx1_ASAP7_75t_$vt_suffix
set tie_high_cell   TIEHIx1_ASAP7_75t_$vt_suffix
set abc_driver_cell BUFx2_ASAP7_75t_$vt_suffix
set abc_load_ff     3.898

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core frozen at RTL freeze from 52% utilization at 1.6:1 (commit
# 4f75c07). It is no longer derived from the netlist, so later RTL
# changes fill it instead of growing it.
set core_width          249.75
set core_height         156.06
set core_margin         2.16
set site_name           asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_$vt_suffix
set tap_distance        25

# Macro rows and keep-outs (um)
set macro_halo          2.16
set history_pair_gap    17.28
set history_unit_gap    21.6
set buffer_stack_gap    0.0

# Pins
set pin_layer_south     M5
set pin_layer_west      M4
set pin_edge_margin     2.0
set west_pin_top        40.0
set west_pin_pitch      1.728
set signal_layer_min    M1
set signal_layer_max    M7

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4   offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4   offset 0.513}
set m7_strap            {width 0.544 spacing 0.16  pitch 10.8  offset 2.0}
# The M9 offset puts at least two whole straps of each rail under every
# bump pad of scripts/bump_sources.tcl. Check the pad count again after
# a change of pitch or offset.
set m8_strap            {width 1.8   spacing 1.2   pitch 6.0   offset 2.0}
set m9_strap            {width 1.8   spacing 1.2   pitch 6.0   offset 3.0}

# Straps over the SRAMs, which draw their current through M4 bars
set macro_m5_strap      {width 0.12  spacing 0.072 pitch 1.08  offset 0.3}
set macro_m6_strap      {width 0.288 spacing 0.096 pitch 2.16  offset 0.513}
set macro_m7_strap      {width 0.544 spacing 0.16  pitch 2.7   offset 0.6}

# Via arrays above M6 break V6 and V8 spacing at the default pitch
set m6_m7_cut_pitch     {0.078 0.078}
set m8_m9_cut_pitch     {0.114 0.114}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_enable_port    scan_en

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density       0.60
set flow_sdc            constraints/rlm_sinr_flow.sdc
set clock_wire_layer    M5
