source flow/common.tcl
source flow/top_common.tcl
set ::clock_tree_built 1
load_top_stage 4_cts
set_dont_use $dont_use
set block [ord::get_db_block]

# global route
# Over the cores only M6 and M7 are free: the cores' views block M1 to M5.
tee -variable route_text [list global_route -congestion_report_file $results/reports/5_route.congestion.rpt \
  -guide_file $results/5_route.guide -verbose]
set overflow {}
foreach line [split $route_text "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> across along total]} {
    set overflow $total
  }
}
if {$overflow eq {}} {
  error "route: no congestion table in the global route's report"
}
puts "route: global route overflow $overflow"

# The climb up the spine, from the guides: the nets whose vertical guides cross a cut just above the
# south strip and one in each channel between rows, against the tracks of the spine.
set spine_west [[[$block findInst u_core0] getBBox] xMax]
set spine_east [[[$block findInst u_core1] getBBox] xMin]
set cuts [list [expr {[[[$block findInst u_core0] getBBox] yMin] + 2000}]]
for {set row 1} {$row < 4} {incr row} {
  set below [[[$block findInst u_core[expr {2 * $row - 2}]] getBBox] yMax]
  set above [[[$block findInst u_core[expr {2 * $row}]] getBBox] yMin]
  lappend cuts [expr {($below + $above) / 2}]
}
set vertical {M3 M5 M7}
set climbing {}
set in [open $results/5_route.guide]
set net {}
while {[gets $in line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $fields] == 5} {
    lassign $fields x0 y0 x1 y1 layer
    if {$layer ni $vertical || $x1 <= $spine_west || $x0 >= $spine_east} {
      continue
    }
    foreach cut $cuts {
      if {$y0 < $cut && $y1 > $cut} {
        dict lappend climbing "$cut $layer" $net
      }
    }
  }
}
close $in
set out [open $results/reports/5_route.climb.rpt w]
foreach cut $cuts {
  set line [format "y = %.1f um:" [um $cut]]
  foreach layer $vertical {
    set tracks 0
    foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX] {
      if {$x > $spine_west && $x < $spine_east} {
        incr tracks
      }
    }
    set nets [expr {[dict exists $climbing "$cut $layer"] ? [llength [lsort -unique [dict get $climbing "$cut $layer"]]] : 0}]
    append line [format " %s %d nets on %d tracks," $layer $nets $tracks]
  }
  puts $out [string trimright $line ,]
  puts "route: climb at [string trimright $line ,]"
}
close $out
if {$overflow > 0} {
  error "route: global route leaves an overflow of $overflow, see $results/reports/5_route.congestion.rpt"
}
estimate_parasitics -global_routing
report_corners 5_route_global
report_clock_plan $results/reports/5_route_global.plan.rpt

# Repairs on the global routes keep the tree; the margins cover what detailed routing and
# extraction may still take.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
global_route -start_incremental
repair_top_limits 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_hold 8
detailed_placement
global_route -end_incremental
set_dont_use $dont_use
estimate_parasitics -global_routing
report_corners 5_route_repaired

# detailed routing starts only from timing that is close to met
foreach corner [dict keys $corners] {
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
  if {$worst < -20} {
    error "route: worst setup slack $worst ps at the $corner corner on the global routes"
  }
}

# The kit's technology LEF has no antenna rules and the kit no diode, so this guards a changed kit.
set antennas [check_antennas -report_file $results/reports/5_route.antenna_global.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations on the global routes, and the kit has no diode cell"
}

# detailed route
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
detailed_route -output_drc $results/reports/5_route.drc.rpt {*}$route_options

# hold on extracted wires, fill and checks
# Port and link paths are timed against clocks that the routed tree moves by a few picoseconds, so
# hold is repaired again on the extracted routes. The margin is wider here: timed flat, the port
# budgets count from the mean of the cores' registers too, whose reference register comes up to 12 ps
# earlier than the top's own.
finish_route {repair_hold 16} $route_options

save_stage 5_route
