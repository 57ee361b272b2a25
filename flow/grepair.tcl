# ------------------------------------------------------------------
# grepair.tcl  Second repair round on global-route parasitics
# ------------------------------------------------------------------

# The global-route stage repairs with the placement estimate on every
# net that a repair changes, and legalization and the incremental route
# then move those cells and wires. In run gr-n2 its setup repair ended
# at -45.1 ps as the resizer saw it, and the stage's own report after
# the incremental route read -100.3 ps, with an SDFHx1 history register
# driving 29.3 fF at 377 ps of slew on the worst path. This round routes
# the block again, so that every net has global-route parasitics, and
# repairs once more.

source flow/config.tcl
source flow/backend_common.tcl
set report [open_stage grepair]
set_backend_parasitics
set_backend_dont_use
source flow/groute_layers.tcl

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
report_backend_timing $report.pre_repair

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Slew on global-route parasitics is no guide to the routed block: in
# signoff-7 no pin was over the 320 ps limit here, and 43 were after
# detailed route, up to 348 ps (9% over). Slew and capacitance are
# therefore repaired with the ECO's margin of 15%.
set grepair_slew_margin 15
repair_design -slew_margin $grepair_slew_margin -cap_margin $grepair_slew_margin
repair_timing -setup -repair_tns 100 -max_passes 5 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_passes 20 -verbose
repair_design -slew_margin $grepair_slew_margin -cap_margin $grepair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt

# ------------------------------------------------------------------
# Antennas and reports
# ------------------------------------------------------------------

repair_stage_antennas $report grepair

check_placement
estimate_parasitics -global_routing
report_backend_timing $report
global_connect
write_stage_db $::env(OUTPUT_DB)
