# ------------------------------------------------------------------
# eco_route.tcl  Route of the repair round and final views
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
set_thread_count $thread_count
file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)/eco
set routed [file rootname $::env(ROUTED_DB)]
set output [file rootname $::env(OUTPUT_DB)]
set unwire_file $::env(UNWIRE)

read_db $::env(INPUT_DB)
load_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_backend_parasitics

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Nets named by an earlier stop
# ------------------------------------------------------------------

set unwired 0
if {[file exists $unwire_file]} {
    set channel [open $unwire_file]
    foreach name [split [string trim [read $channel]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    close $channel
}
puts "eco_route: $unwired nets named by earlier stops lose their wires"

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# A route that stops on DRT-1231 (a pin without access point) names the
# pin. Its net is written to the list, and the stage starts this script
# again from the round's database, since the stopped router keeps its
# memory.
proc eco_detailed_route {block unwire_file route_args} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {$message ne "DRT-1231"} {
        error $message
    }
    # The access points of the pin depend on the wires round it, so the
    # nets of every cell within a micron of its cell go too.
    set names [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_route: no pin $pin"
        }
        set margin [$block getDbUnitsPerMicron]
        set box [[$iterm getInst] getBBox]
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin} continue
            if {[$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} continue
            foreach neighbour [$inst getITerms] {
                set net [$neighbour getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set names [$net getName] 1
                }
            }
        }
    }
    set names [dict keys $names]
    if {![llength $names]} {
        error "eco_route: DRT-1231 without a pin"
    }
    set channel [open $unwire_file a]
    puts $channel [join $names "\n"]
    close $channel
    puts "eco_route: route stopped on [join $names {, }]"
    exit 3
}

set repaired [expr {![design_is_routed]}]
if {$repaired} {
    set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
    set route_args [list -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1]
    eco_detailed_route $block $unwire_file $route_args

    # Rerouted nets can break the antenna rule again.
    set round 0
    while {[check_antennas -report_file $report.antenna.rpt] && $round < 3} {
        repair_antennas -iterations 5 -ratio_margin 20
        eco_detailed_route $block $unwire_file $route_args
        incr round
    }
    set antenna_nets [check_antennas -report_file $report.antenna.rpt]
    puts "eco_route: $antenna_nets antenna nets after $round repair rounds"

    set fillers {}
    foreach vt $vt_flavours {
        set suffix [string map {VT ""} $vt]
        lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
    }
    filler_placement $fillers
    global_connect
    check_placement
    if {![design_is_routed]} {
        error "eco_route: unrouted nets"
    }
}

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

write_stage_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $output.v
if {$repaired} {
    stream_gds $output.def $output.gds
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $output.spef
} else {
    file copy -force $routed.gds $output.gds
    file copy -force $routed.spef $output.spef
}
foreach corner [dict keys $backend_corners] {
    read_spef -corner $corner $output.spef
}
report_backend_timing $report
