set utilisation 0.60
set_routing_layers -signal M2-M7 -clock M2-M6
place_pin -pin_name clk -layer M5 -location {0 10}
set halo_x 0.5
set halo_y 0.27
