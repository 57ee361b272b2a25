# ------------------------------------------------------------------
# groute.tcl  Global route, repair on routed parasitics, antennas
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
source flow/clock_balance.tcl
set report [open_stage groute]
set_backend_parasitics
set_backend_dont_use

# Layer RC, routing layers and capacities, shared with the second
# repair round
source flow/groute_layers.tcl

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
set sram_inserted [balance_sram_clocks {estimate_parasitics -global_routing} groute 20.0]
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

repair_stage_antennas $report groute

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

check_placement
estimate_parasitics -global_routing
report_backend_timing $report
global_connect
write_stage_db $::env(OUTPUT_DB)
