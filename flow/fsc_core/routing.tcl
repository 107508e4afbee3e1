# the core routes on M1 to M5 and leaves M6 and up to the top
set_routing_layers -signal M2-M5 -clock M2-M5
