# the core routes on M1 to M5 and leaves M6 and up to the top
set_routing_layers -signal M2-M5 -clock M4-M5

# clock wires are priced as the M5 they are mostly routed on, not the platform's average of all layers
set_wire_rc -clock -layer M5
