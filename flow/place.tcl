# ------------------------------------------------------------------
# place.tcl  Port buffers, electrical repair and legal placement
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $flow_dir/place_global.odb
source flow/load_sta.tcl

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

repair_tie_fanout -separation 1 $tie_low_cell/L
repair_tie_fanout -separation 1 $tie_high_cell/H
estimate_parasitics -placement

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

repair_design

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/placed.odb.part
file rename -force $flow_dir/placed.odb.part $flow_dir/placed.odb
