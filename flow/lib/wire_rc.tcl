# Wire parasitics

# Fit layers to the slow-corner extraction of the routed design
# Metal1 carries no routing there, so it takes the extraction rules' resistance and Metal2's capacitance.
set_layer_rc -layer Metal1 -resistance 6.875e-04 -capacitance 1.699e-04
set_layer_rc -layer Metal2 -resistance 4.390e-04 -capacitance 1.699e-04
set_layer_rc -layer Metal3 -resistance 4.419e-04 -capacitance 2.147e-04
set_layer_rc -layer Metal4 -resistance 4.370e-04 -capacitance 1.840e-04
set_layer_rc -layer Metal5 -resistance 4.394e-04 -capacitance 2.323e-04

# Set via cuts as in the sign-off extraction
set_layer_rc -via Via1 -resistance 20.0e-03
set_layer_rc -via Via2 -resistance 20.0e-03
set_layer_rc -via Via3 -resistance 20.0e-03
set_layer_rc -via Via4 -resistance 20.0e-03
set_layer_rc -via TopVia1 -resistance 4.0e-03
set_layer_rc -via TopVia2 -resistance 2.2e-03

# Average the layers by routed length, signals over Metal2 to Metal5, clocks over Metal4 and Metal5
# The resistance also carries the routed vias beyond the one per pin that the estimate adds, because they
# outweigh the wire itself (about 0.11 cuts per um at 20 ohm against 0.44 ohm per um).
set_wire_rc -signal -resistance 1.752e-03 -capacitance 2.068e-04
# Clock nets take the Metal4 and Metal5 wire alone. Their vias stand next to the sinks, where each drives only a
# pin, so they add next to no delay, while folded into the figure per um they made a long trunk wire four times
# too slow: after global routing the unit gates' branches came out 0.00 to 0.22 ns earlier than the tree
# stage had balanced them, the farther south the earlier (run 27).
set_wire_rc -clock -resistance 4.382e-04 -capacitance 2.090e-04
