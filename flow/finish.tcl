# ------------------------------------------------------------------
# finish.tcl  Fill, extraction, final checks and layout views
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
set_thread_count $thread_count
file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)/finish
set output [file rootname $::env(OUTPUT_DB)]

read_db $::env(INPUT_DB)
load_corners
set ::clock_tree_built 1
read_sdc $flow_sdc

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers of each flavour, since the placer matches the implant
# of the neighbours, and decap cells put in after routing can break
# spacing to the wires beside them.
set fillers {}
foreach vt $vt_flavours {
    set suffix [string map {VT ""} $vt]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement

# ------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------

if {![design_is_routed]} {
    error "finish: unrouted nets"
}
# Antenna nets left by the router are reported and judged at sign-off.
set antenna_nets [check_antennas -report_file $report.antenna.rpt]
puts "finish: $antenna_nets nets break an antenna rule"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF
# are written first.
write_stage_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $output.v
stream_gds $output.def $output.gds

# ------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
foreach corner [dict keys $backend_corners] {
    read_spef -corner $corner $output.spef
}
report_backend_timing $report
