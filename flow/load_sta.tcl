# ------------------------------------------------------------------
# load_sta.tcl  SS libraries, flow SDC and wire RC for placement
# ------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
    read_liberty $lib
}

if {![file exists $flow_sdc]} {
    error "flow SDC $flow_sdc is missing"
}
read_sdc $flow_sdc

set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# The platform takes clock wires at 51 ohm/um, far above M5's 19.
set_wire_rc -clock -layer $clock_wire_layer
