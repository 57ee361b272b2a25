# ------------------------------------------------------------------
# handoff_lef.tcl  Abstract LEF of the routed block
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set output $::env(OUTPUT)

read_db $::env(INPUT_DB)

write_abstract_lef -bloat_occupied_layers $output.part
file rename -force $output.part $output
