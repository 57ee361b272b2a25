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
# Setup repair
# ------------------------------------------------------------------

# Sizing, Vt swaps and buffering on the worst paths before the tree
repair_timing -setup -repair_tns 100 -max_passes 10

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $flow_dir/placed.odb.part
file rename -force $flow_dir/placed.odb.part $flow_dir/placed.odb
