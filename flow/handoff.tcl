# ------------------------------------------------------------------
# handoff.tcl  Liberty timing view of the block at one corner
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
set_thread_count $thread_count

# One corner a session, because with several loaded the fast view
# takes the slow corner's clock-to-output delays.
set corner [string toupper $::env(VIEW_CORNER)]
set scene  [string tolower $corner]
set output $::env(OUTPUT)

read_db $::env(INPUT_DB)
load_corners [list $scene $corner]
set ::clock_tree_built 1

# write_timing_model builds the SDC's port drivers and output loads into
# every arc, and the top would then count them a second time. The SDC
# is read with its driving cells left out, and the loads are cleared
# before the parasitics are read, since a later load is timed wrongly.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
read_sdc constraints/rlm_sinr_func.sdc
rename set_driving_cell ""
rename set_driving_cell_sdc set_driving_cell
set_load 0 [all_outputs]

read_spef -corner $scene $::env(SPEF)

set cell_name [[ord::get_db_block] getName]
write_timing_model -scene $scene -library_name ${cell_name}_$scene -cell_name $cell_name $output.part
file rename -force $output.part $output
