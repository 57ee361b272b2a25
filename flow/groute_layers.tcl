# ------------------------------------------------------------------
# groute_layers.tcl  Layer RC, routing layers and capacities of global route
# ------------------------------------------------------------------

# Layer RC fitted to the extraction of signoff-2. The platform's M2 at
# 46 ohm/um read short nets heavy on global-route parasitics.
set_layer_rc -layer M2 -resistance 3.06E-02 -capacitance 1.595E-01
set_layer_rc -layer M3 -resistance 3.12E-02 -capacitance 1.514E-01
set_layer_rc -layer M4 -resistance 1.78E-02 -capacitance 1.726E-01
set_layer_rc -layer M5 -resistance 1.82E-02 -capacitance 1.737E-01
set_layer_rc -layer M6 -resistance 1.11E-02 -capacitance 1.825E-01
set_layer_rc -layer M7 -resistance 1.10E-02 -capacitance 2.088E-01

# M1 carries the cell pins and rails, so signals start on M2. M8 and
# M9 hold only the grid. The clock keeps to M4 and above, as its wire
# estimate assumed.
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max

# Less capacity on the crowded lower layers spreads the pin escapes.
# With 0.50 on M2 the first detailed-route pass left 28,412 violations,
# mostly on M2, while M4 to M7 carried a tenth of the guides.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$signal_layer_max 0.15
