# Setup reserve of the final F2I stage, and the registers kept for revision B0, on a routed core.
# Run in the router with NETLIST, SPEF, SDC, LEFS, LIBS (slow corner), RESERVE_PS and REPORT set.
# Exit status: 0 when every kept register exists and the stage keeps its reserve, 1 when not, 2 when the
# check cannot run.

proc give_up {message} {
  puts "F2I ERROR: $message"
  exit 2
}

foreach name {NETLIST SPEF SDC LEFS LIBS RESERVE_PS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC) {*}$::env(LEFS) {*}$::env(LIBS)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
set reserve $::env(RESERVE_PS)

# design and slow corner
if {[catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design fsc_core
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} error]} {
  give_up $error
}

# every driver with a load must be annotated, or the SPEF belongs to another layout
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $pin]
  set object [get_pins -quiet $pin]
  foreach lookup [list [list get_pins $escaped] [list get_ports $pin] [list get_ports $escaped]] {
    if {$object eq ""} {
      set object [{*}[linsert $lookup 1 -quiet]]
    }
  }
  if {$object eq ""} {
    give_up "unannotated driver $pin is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  give_up "$::env(SPEF) leaves $unannotated loaded drivers unannotated, so it does not fit $::env(NETLIST)"
}

# kept registers
set final_pattern {(^|\.)u_scalar\.final_(value\[[0-9]+\]|guard|round|sticky|rnd|sign)(\$|$)}
set result_pattern {(^|\.)u_scalar\.result\[[0-9]+\](\$|$)}
set final_cells {}
set result_cells {}
set kept {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp $final_pattern $name -> _ field]} {
    lappend final_cells $cell
    dict set kept $field $name
  } elseif {[regexp $result_pattern $name]} {
    lappend result_cells $cell
  } elseif {[regexp {^status_clr_q\[15\](\$|$)} $name]} {
    dict set kept {status_clr_q[15]} $name
  } elseif {[regexp {(^|\.)(u_lane[0-3]\.result_overflow|u_writeback\.scalar_overflow_q)(\$|$)} $name -> _ field]} {
    dict set kept $field $name
  }
}
set wanted {guard round sticky rnd sign {status_clr_q[15]} u_writeback.scalar_overflow_q}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend wanted "u_lane$lane.result_overflow"
}
for {set index 0} {$index < 16} {incr index} {
  lappend wanted "value\[$index\]"
}
set missing {}
foreach field $wanted {
  if {![dict exists $kept $field]} {
    lappend missing $field
  }
}
set failed 0
if {[llength $missing] > 0} {
  puts "FAIL  f2i_reserve/kept: [llength $missing] of [llength $wanted] kept registers missing: [join $missing {, }]"
  set failed 1
} else {
  puts "PASS  f2i_reserve/kept: all [llength $wanted] kept registers are in the netlist"
}
if {[llength $final_cells] == 0 || [llength $result_cells] == 0} {
  puts "FAIL  f2i_reserve: [llength $final_cells] final-stage and [llength $result_cells] result registers found, no stage to time"
  exit 1
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# worst setup path of each endpoint, at most one line each
proc endpoint_slacks {label args} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set endpoint [get_property $path endpoint]
    lappend rows [list [get_property $path slack] [get_full_name $endpoint] \
                    [get_full_name [get_property $path startpoint]] $label $endpoint]
  }
  return $rows
}

set final_pins [data_pins $final_cells]
set result_pins [data_pins $result_cells]
set rows [concat \
  [endpoint_slacks "into final stage" -to $final_pins] \
  [endpoint_slacks "final stage to result" -from $final_cells -to $result_pins]]
if {[llength $rows] == 0} {
  give_up "no timed path into or out of the final stage"
}

# a register that no clock edge reaches has no path, and would pass unseen
set untimed [expr {[llength $final_pins] + [llength $result_pins] - [llength $rows]}]
if {$untimed != 0} {
  puts "FAIL  f2i_reserve/timed: $untimed of [expr {[llength $final_pins] + [llength $result_pins]}] endpoints have no setup path"
  set failed 1
}
set rows [lsort -real -index 0 $rows]

set report [open $::env(REPORT) w]
puts $report [format "%-24s %9s  %-42s %s" group slack_ps endpoint startpoint]
foreach row $rows {
  lassign $row slack endpoint startpoint label
  puts $report [format "%-24s %9.1f  %-42s %s" $label $slack $endpoint $startpoint]
}
close $report
lassign [lindex $rows 0] slack endpoint startpoint label pin
set through [expr {$label eq "into final stage" ? {} : [list -from $final_cells]}]
report_checks -path_delay max {*}$through -to $pin -format full_clock_expanded -fields {slew cap fanout} \
  >> $::env(REPORT)

foreach label {"into final stage" "final stage to result"} {
  set group [lsearch -all -inline -index 3 $rows $label]
  if {[llength $group] == 0} {
    puts "FAIL  f2i_reserve: no timed path $label"
    set failed 1
    continue
  }
  lassign [lindex $group 0] slack endpoint startpoint
  puts [format "      %-22s %2d endpoints, worst %6.1f ps at %s from %s" $label [llength $group] $slack $endpoint $startpoint]
}

set worst [lindex $rows 0 0]
if {$worst < $reserve} {
  puts [format "FAIL  f2i_reserve: worst setup slack %.1f ps, below the %s ps reserve (slow corner, func)" $worst $reserve]
  set failed 1
} else {
  puts [format "PASS  f2i_reserve: worst setup slack %.1f ps, at least the %s ps reserve (slow corner, func)" $worst $reserve]
}
exit $failed
