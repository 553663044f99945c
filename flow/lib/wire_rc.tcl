# Wire parasitics

# Sign-off extracts the routed design with the kit's rules at nominal and scales the capacitance to each
# corner: times 1.12 at the slow corner and 0.88 at the fast one, resistance unchanged (run 30a: every net
# of its slow and fast SPEF against the flow's own nominal extraction of the same database). The flow
# estimated one capacitance for both corners, so it saw the slow corner's wires 3% light and the fast
# corner's 19% heavy, and hold at the fast corner better than sign-off did.
set ::wire_cap_scale {slow 1.12 fast 0.88}

# Capacitance per layer at nominal, fitted to the flow's extraction of run 30a's routed design (40,100
# nets of 50 um or more, wire capacitance against routed length per layer). Resistance per layer as
# fitted to the extraction before (run 16's table, which the extraction's scaling leaves alone).
# Metal1 carries no routing there, so it takes the extraction rules' resistance and Metal2's capacitance.
set wire_layers {
  Metal1 6.875e-04 1.646e-04
  Metal2 4.390e-04 1.646e-04
  Metal3 4.419e-04 1.980e-04
  Metal4 4.370e-04 1.759e-04
  Metal5 4.394e-04 2.065e-04
}

# Via cuts as in the sign-off extraction
set wire_vias {
  Via1 20.0e-03
  Via2 20.0e-03
  Via3 20.0e-03
  Via4 20.0e-03
  TopVia1 4.0e-03
  TopVia2 2.2e-03
}

# Average the layers by routed length, signals over Metal2 to Metal5, clocks over Metal4 and Metal5
# (run 30a: 1.75, 3.73, 1.74 and 2.17 m on Metal2 to Metal5). The resistance also carries the routed vias
# beyond the one per pin that the estimate adds, because they outweigh the wire itself (about 0.11 cuts per
# um at 20 ohm against 0.44 ohm per um).
# Clock nets take the Metal4 and Metal5 wire alone. Their vias stand next to the sinks, where each drives
# only a pin, so they add next to no delay, while folded into the figure per um they made a long trunk
# wire four times too slow: after global routing the unit gates' branches came out 0.00 to 0.22 ns earlier
# than the tree stage had balanced them, the farther south the earlier (run 27).
set wire_signal {1.752e-03 1.897e-04}
set wire_clock {4.382e-04 1.929e-04}

dict for {corner scale} $::wire_cap_scale {
  foreach {layer resistance capacitance} $wire_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $wire_vias {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance [lindex $wire_signal 0] \
    -capacitance [expr {[lindex $wire_signal 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $wire_clock 0] \
    -capacitance [expr {[lindex $wire_clock 1] * $scale}]
}
