# ------------------------------------------------------------------
# droute.tcl  Detailed route with antenna repair
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
set report [open_stage droute]
set_backend_parasitics

if {![grt::have_routes]} {
    error "droute: the database holds no global route"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
set route_args [list \
    -droute_end_iter       64 \
    -output_drc            $report.drc.rpt \
    -output_maze           $report.maze.log \
    -drc_report_iter_step  10 \
    -verbose               1]
detailed_route {*}$route_args

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Each repair needs another detailed route, so at most three rounds.
set round 0
while {[check_antennas -report_file $report.antenna.rpt] && $round < 3} {
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route {*}$route_args
    incr round
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set violations 0
set channel [open $report.drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
set antenna_nets [check_antennas -report_file $report.antenna.rpt]
puts "droute: $violations routing violations, $antenna_nets antenna nets after $round repair rounds"
if {![design_is_routed]} {
    error "droute: unrouted nets remain"
}

write_stage_db $::env(OUTPUT_DB)
