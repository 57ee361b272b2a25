# ------------------------------------------------------------------
# finish.tcl  Fill, extraction, final checks and layout views
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
set report [open_stage finish]
set output [file rootname $::env(OUTPUT_DB)]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

place_block_fillers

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
write_block_views $::env(OUTPUT_DB)
stream_gds $output.def $output.gds

# ------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------

extract_block $output.spef
read_block_spef $output.spef
report_backend_timing $report
