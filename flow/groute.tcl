# ------------------------------------------------------------------
# groute.tcl  Global route, repair on routed parasitics, antennas
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
source flow/clock_balance.tcl
set_thread_count $thread_count
file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)/groute

read_db $::env(INPUT_DB)
load_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_backend_parasitics
set_backend_dont_use

# Layer RC fitted to the extraction of signoff-2. The platform's M2 at
# 46 ohm/um read short nets heavy on global-route parasitics.
set_layer_rc -layer M2 -resistance 3.06E-02 -capacitance 1.595E-01
set_layer_rc -layer M3 -resistance 3.12E-02 -capacitance 1.514E-01
set_layer_rc -layer M4 -resistance 1.78E-02 -capacitance 1.726E-01
set_layer_rc -layer M5 -resistance 1.82E-02 -capacitance 1.737E-01
set_layer_rc -layer M6 -resistance 1.11E-02 -capacitance 1.825E-01
set_layer_rc -layer M7 -resistance 1.10E-02 -capacitance 2.088E-01

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# M1 carries the cell pins and rails, so signals start on M2. M8 and
# M9 hold only the grid. The clock keeps to M4 and above, as its wire
# estimate assumed.
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max

# Less capacity on the crowded lower layers spreads the pin escapes.
# With 0.50 on M2 the first detailed-route pass left 28,412 violations,
# mostly on M2, while M4 to M7 carried a tenth of the guides.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$signal_layer_max 0.15

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt -verbose

estimate_parasitics -global_routing
report_backend_timing $report.pre_repair

# ------------------------------------------------------------------
# Clock groups on global-route parasitics
# ------------------------------------------------------------------

# The tree was balanced on the placement estimate, whose clock arrivals
# differ from extraction by 16 ps (sd) and up to 62 ps, since clock nets
# detour around the SRAM rows. Global-route parasitics follow extraction
# to about 5 ps, so the groups are balanced again here.
# insert_buffer legalizes each buffer, and the legalizer crashes in
# pointOffMacro (signal 8) unless it has been set up by a placement
# call in this session.
detailed_placement
global_route -start_incremental
set inserted [balance_clock_groups {estimate_parasitics -global_routing} groute]
detailed_placement
# The incremental route reroutes the new clock nets only, with few
# congestion iterations. In gr-n1 (904 delay buffers, the first route
# needed 10 extra iterations to reach 0 overflow) it stopped with
# GRT-0116. The block is therefore routed again in full, with the
# iterations of the first route, and that route must end clean.
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion_clock_incremental.rpt
puts "groute: $inserted delay buffers in front of early clock groups"
global_route -congestion_iterations 100 -congestion_report_file $report.congestion_clock.rpt -verbose
estimate_parasitics -global_routing
report_backend_timing $report.balanced

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_design.rpt

# Every violating endpoint is repaired here. On signoff-5's routed
# block the same round over all endpoints reached -31.1 ps, against
# -71.5 ps for the worst path alone, and sizing on global-route
# parasitics is cheaper than after detailed route.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
# One scan input at -0.005 ps took more than 1,000 passes in signoff-3
# without gain, so the passes are bounded and the ECO stage takes what
# is left on extracted parasitics.
repair_timing -hold -hold_margin $hold_margin_ps -max_passes 200 -verbose

# A hold buffer is placed between its loads and can be left driving a
# long wire (HB4xp67 into 17 to 22 fF, 350 to 420 ps of slew, 200 to
# 270 ps of delay on setup paths in signoff-2). Those nets are buffered
# again here.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_timing.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $report.antenna.rpt]
if {$antenna_nets} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement
    set antenna_nets [check_antennas -report_file $report.antenna.rpt]
}
puts "groute: $antenna_nets nets break an antenna rule"

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

check_placement
estimate_parasitics -global_routing
report_backend_timing $report
global_connect
write_stage_db $::env(OUTPUT_DB)
