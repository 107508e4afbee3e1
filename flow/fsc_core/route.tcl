source flow/common.tcl
set ::clock_tree_built 1
load_corners_stage 4_cts
set_dont_use $dont_use

# global route
tee -variable route_text [list global_route -congestion_report_file $results/reports/5_route.congestion.rpt -verbose]
set overflow {}
foreach line [split $route_text "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
if {$overflow eq {}} {
  error "route: no congestion table in the global route's report"
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  error "route: global route leaves an overflow of $overflow, see $results/reports/5_route.congestion.rpt"
}
estimate_parasitics -global_routing
report_corners 5_route_global

# Repairs on the global routes keep the tree; the margins cover what detailed routing and
# extraction may still take.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
global_route -start_incremental
repair_limits 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
set_dont_use $dont_use
estimate_parasitics -global_routing
report_corners 5_route_repaired

# detailed routing starts only from timing that is close to met
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
if {$worst < -20} {
  error "route: worst setup slack $worst ps on the global routes"
}

# The kit's technology LEF has no antenna rules, so this guards a changed kit rather than the core.
set antennas [check_antennas -report_file $results/reports/5_route.antenna_global.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations on the global routes, and the kit has no diode cell"
}

# detailed route
set route_options [list -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1]
detailed_route -output_drc $results/reports/5_route.drc.rpt {*}$route_options

# hold on extracted wires, fill and checks
# Link inputs are timed against the clock of a reference register, which the routed tree moves by a
# few picoseconds against the capturing registers, so hold is repaired again on the extracted routes.
finish_route {repair_timing -hold -hold_margin 8 -hold_missed_only} $route_options

save_stage 5_route
