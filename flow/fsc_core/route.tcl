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

# downsizing
# Where a revision asks for it, cells with slack to spare go one drive down on the extracted routes,
# for the cells' power. Only a footprint no wider is taken, so no cell moves, and a batch that takes
# setup slack below the margin or breaks a slew limit is taken back and tried again in halves.

# the next smaller drive of a cell's function and flavour, no wider, or {}
proc smaller_master {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> base whole part vt]} {
    return {}
  }
  set size [expr {$whole + ($part eq {} ? 0 : [string range $part 1 end] / 10.0)}]
  set best {}
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $base]x(\\d+)f?_ASAP7_75t_${vt}\$" [$other getName] -> other_size]} {
        continue
      }
      if {$other_size < $size && $other_size > $best_size && [$other getWidth] <= [$master getWidth]} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}

proc downsize_cells {margin} {
  set block [ord::get_db_block]
  set base_slews [sta::max_slew_violation_count]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [regexp {^(SDFH|DFF|ICG|TAP|FILL|DECAP|HB|TIE)} [$master getName]]} {
      continue
    }
    set output {}
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {$output eq {} || $clock} {
      continue
    }
    set smaller [smaller_master $master]
    if {$smaller eq {}} {
      continue
    }
    # Cells that case analysis leaves untimed, such as the scan_en tree, are left as they are: their
    # slews are not seen here.
    set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
    if {$slack > $margin + 40 && $slack < 1e6} {
      lappend candidates [list $slack $inst $smaller]
    }
  }
  puts "downsize: [llength $candidates] candidates"
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set kept 0
  set queue [list $candidates]
  while {[llength $queue]} {
    set queue [lassign $queue batch]
    if {[llength $batch] > 256} {
      set half [expr {[llength $batch] / 2}]
      set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
      continue
    }
    set undo {}
    foreach item $batch {
      lassign $item slack inst smaller
      lappend undo [list $inst [$inst getMaster]]
      $inst swapMaster $smaller
    }
    set worst [worst_slack -max]
    set slews [sta::max_slew_violation_count]
    if {$worst >= $margin && $slews <= $base_slews} {
      incr kept [llength $batch]
      continue
    }
    foreach item $undo {
      lassign $item inst master
      $inst swapMaster $master
    }
    if {[llength $batch] > 8} {
      set half [expr {[llength $batch] / 2}]
      set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
    }
  }
  puts "downsize: $kept cells one size down, worst setup [worst_slack -max]"
}

# hold on extracted wires, fill and checks
# Link inputs are timed against the clock of a reference register, which the routed tree moves by a
# few picoseconds against the capturing registers, so hold is repaired again on the extracted routes.
proc post_route_repair {} {
  if {[info exists ::env(DOWNSIZE_MARGIN)]} {
    downsize_cells $::env(DOWNSIZE_MARGIN)
    report_corners 5_route_downsized
  }
  repair_timing -hold -hold_margin 8 -hold_missed_only
}
finish_route post_route_repair $route_options

save_stage 5_route
