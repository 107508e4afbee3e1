source flow/common.tcl
set ::clock_tree_built 1
load_corners_stage 5_eco
set_dont_use $dont_use

# Wires that the edit left stand and are routed around; only the nets without wires are routed.
set route_options [list -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1]
detailed_route -output_drc $results/reports/5_route.drc.rpt {*}$route_options

fill_and_check_route

save_stage 5_route
