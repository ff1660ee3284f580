# Layer capacity for global routing
# With the platform's flat 0.25, M2 and M3 carried 36% of their tracks against 4 to 13% on M5 to
# M7, and the detailed router's first pass left 15,866 markers, almost all on M2 and M3 at the
# cells' pins. Less room on the two lowest layers sends the longer nets up and leaves the pin
# layers to the local wiring.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Clock trunk nets on M4 to M7
# Left to the router, the clock nets of k2-signoff3 ran mostly on M2 and M3 (46 and 36 ohm/um
# against 12 to 20 on M4 to M7), while every stage's estimate takes the clock wire at M5's
# value. The global router keeps this range for clock nets without register sinks only; leaf
# nets stay on the signal layers.
set_routing_layers -clock M4-M7
