# ------------------------------------------------------------------
# eco_route.tcl  Route of the repair round and final views
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
set report [open_stage eco]
set routed [file rootname $::env(ROUTED_DB)]
set output [file rootname $::env(OUTPUT_DB)]
set_backend_parasitics

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The round keeps the global-route guides of every net. A route that
# kept the unchanged nets' wires stopped with DRT-1231 (a pin without
# access point) on flops that the round had not changed, four times in
# four attempts (signoff-5, eco-r1, eco-r2 attempts 1 and 2), and each
# attempt cost as long as a full route: its track assignment and first
# passes covered every guide of the block (about 900,000 wires, 657 mm
# of wire after the first pass). Every signal and clock wire is
# therefore taken out and the block is routed again from its guides,
# which has never stopped so.
proc eco_unwire_all {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set repaired [expr {![design_is_routed]}]
if {$repaired} {
    set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
    puts "eco_route: [eco_unwire_all $block] nets lose their wires"
    set route_args [list -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args

    # Rerouted nets can break the antenna rule again.
    set round 0
    while {[check_antennas -report_file $report.antenna.rpt] && $round < 3} {
        repair_antennas -iterations 5 -ratio_margin 20
        detailed_route {*}$route_args
        incr round
    }
    set antenna_nets [check_antennas -report_file $report.antenna.rpt]
    puts "eco_route: $antenna_nets antenna nets after $round repair rounds"

    place_block_fillers
    if {![design_is_routed]} {
        error "eco_route: unrouted nets"
    }
}

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

write_block_views $::env(OUTPUT_DB)
if {$repaired} {
    stream_gds $output.def $output.gds
    extract_block $output.spef
} else {
    file copy -force $routed.gds $output.gds
    file copy -force $routed.spef $output.spef
}
read_block_spef $output.spef
report_backend_timing $report
