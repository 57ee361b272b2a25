# ------------------------------------------------------------------
# backend_common.tcl  Corners, parasitics and reports after placement
# ------------------------------------------------------------------

set hold_margin_ps     10
set hold_buffers       [list HB1xp67_ASAP7_75t_$vt_suffix HB2xp67_ASAP7_75t_$vt_suffix \
                             HB3xp67_ASAP7_75t_$vt_suffix HB4xp67_ASAP7_75t_$vt_suffix]
set backend_corners    {ss SS ff FF}
set clock_vt_suffix    SL

# ------------------------------------------------------------------
# Stage sessions
# ------------------------------------------------------------------

# Opens the previous stage's database for a stage after the clock tree,
# with both corners and the flow's constraints, and returns the prefix
# of the stage's reports.
proc open_stage {stage} {
    global thread_count flow_sdc
    set_thread_count $thread_count
    file mkdir $::env(REPORT_DIR)
    read_db $::env(INPUT_DB)
    load_corners
    set ::clock_tree_built 1
    read_sdc $flow_sdc
    return $::env(REPORT_DIR)/$stage
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The SRAM views are typical only, so each corner reads the same file
# and STA-1140 reports the repeat.
proc load_corners {{corners ""}} {
    global platform_dir backend_corners
    if {$corners eq ""} {
        set corners $backend_corners
    }
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1140
    define_corners {*}[dict keys $corners]
    dict for {name corner} $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $name $lib
        }
    }
}

# ------------------------------------------------------------------
# Wire parasitics
# ------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, where the tree is
# routed mostly on M5 at 19.
proc set_backend_parasitics {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# ------------------------------------------------------------------
# Cells for repair
# ------------------------------------------------------------------

# Scan flops may be resized within LVT, and the HB delay cells are
# freed for hold repair, which otherwise strings several buffers on a
# path.
proc set_backend_dont_use {} {
    global dont_use_cells hold_buffers vt_suffix
    set_dont_use $dont_use_cells
    unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_$vt_suffix]
    unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc report_backend_timing {prefix} {
    global backend_corners
    set channel [open $prefix.timing.txt w]
    puts $channel [format "%-6s %10s %12s %10s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach corner [dict keys $backend_corners] {
        set line [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
        puts $channel $line
        puts "timing: $line"
    }
    close $channel
    report_clock_skew -setup -scenes ss > $prefix.skew.txt
    report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew cap fanout} > $prefix.setup_ss.txt
    report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew cap fanout} > $prefix.hold_ff.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
    report_design_area
}

# ------------------------------------------------------------------
# Antennas on global route
# ------------------------------------------------------------------

# Diodes are put in on the global route, and the count that is left is
# printed for the flow log check.
proc repair_stage_antennas {report stage} {
    set antenna_nets [check_antennas -report_file $report.antenna.rpt]
    if {$antenna_nets} {
        repair_antennas -iterations 5 -ratio_margin 20
        check_placement
        set antenna_nets [check_antennas -report_file $report.antenna.rpt]
    }
    puts "$stage: $antenna_nets nets break an antenna rule"
}

# ------------------------------------------------------------------
# Fill and parasitics of the routed block
# ------------------------------------------------------------------

# Plain fillers of each flavour, since the placer matches the implant
# of the neighbours, and decap cells put in after routing can break
# spacing to the wires beside them.
proc place_block_fillers {} {
    global vt_flavours
    set fillers {}
    foreach vt $vt_flavours {
        set suffix [string map {VT ""} $vt]
        lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# The kit has one set of extraction rules, so both corners read the
# same parasitics.
proc extract_block {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

proc read_block_spef {spef} {
    global backend_corners
    foreach corner [dict keys $backend_corners] {
        read_spef -corner $corner $spef
    }
}

# ------------------------------------------------------------------
# Stage outputs
# ------------------------------------------------------------------

proc write_stage_db {path} {
    write_db $path.part
    file rename -force $path.part $path
}

# The database, its DEF and its netlist without physical-only cells
proc write_block_views {path} {
    set output [file rootname $path]
    write_stage_db $path
    write_def $output.def
    write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $output.v
}

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The technology file lists its LEFs relative to the DEF's folder, or
# the streamed GDS loses its vias with only a warning. The SRAM views
# ship no GDS, so their cells stay empty (GDS_ALLOW_EMPTY).
proc stream_gds {def gds} {
    global platform_dir tech_lef cell_lefs macro_lefs vt_flavours
    set folder [file dirname $def]
    set technology $folder/klayout.lyt
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $platform_dir/KLayout/asap7.lyt --output $technology \
        --reference-dir $folder --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs
    set cell_gds {}
    foreach vt $vt_flavours {
        lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds
    }
    set ::env(GDS_ALLOW_EMPTY) {fake.*}
    set partial [file rootname $gds].part.gds
    exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$def -rd in_files=[join $cell_gds " "] \
        -rd seal_file= -rd out_file=$partial -rd tech_file=$technology -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
    file rename -force $partial $gds
}
