source flow/common.tcl
set ::clock_tree_built 1
load_corners_stage 5_eco
set_dont_use $dont_use

# Wires that the edit left stand and are routed around; only the nets without wires are routed.
set route_options [list -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1]
detailed_route -output_drc $results/reports/5_route.drc.rpt {*}$route_options

# fill as in A0, each gap with its neighbours' threshold
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# checks of the routed database
tee -variable check_text [list drt::check_drc -output_file $results/reports/5_route.check_drc.rpt]
if {![regexp {check_drc: ([0-9]+) violations} $check_text -> markers]} {
  error "route: no count in the rule check's report"
}
set antennas [check_antennas -report_file $results/reports/5_route.antenna.rpt]
puts "route: $markers rule markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "route: the routed B0 core breaks the rules, see $results/reports/5_route.check_drc.rpt"
}

save_stage 5_route
