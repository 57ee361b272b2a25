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

# M6 is the only east-west layer above the SRAMs (they block M1 to M4),
# and clock nets that cross a history SRAM detoured round its south end
# when the 15% cut left no room there. On the tree of cts-s2, with no
# cut on M6 the global route needed 4 extra iterations instead of 11,
# its wire fell from 850,580 to 804,148 um, the nets with an M6 guide
# over u_pair1_high fell from up to 82 to up to 56 per 5.4 um row, and
# the register spread on its parasitics fell from 113.8 to 70.0 ps
# (runs gr-b0 and gr-m6, runs/clock-spread.rst).
set_global_routing_layer_adjustment M6 0.0
