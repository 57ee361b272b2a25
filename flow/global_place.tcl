# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $flow_dir/scan.odb
source flow/load_sta.tcl

# Signals stay on M1 to M7 from placement on
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max

# Port buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/place_global.odb.part
file rename -force $flow_dir/place_global.odb.part $flow_dir/place_global.odb
