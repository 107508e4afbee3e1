source flow/common.tcl
set ::clock_tree_built 1
load_corners_stage 6_final
read_spef $results/6_final.spef

# worst setup and hold of the paths through the logic that B0 changes, at both corners
set groups {
  f2i {-from {u_scalar.final_*} -to {u_scalar.result*}}
  flag_in {-to {u_status.overflow_q*}}
  flag_out {-from {u_status.overflow_q*}}
  status_in {-to {u_status.sticky_q*}}
}
set out [open $::env(REPORT) w]
dict for {name ends} $groups {
  set from [get_cells -quiet [expr {[dict exists $ends -from] ? [dict get $ends -from] : {}}]]
  set to [get_cells -quiet [expr {[dict exists $ends -to] ? [dict get $ends -to] : {}}]]
  if {([dict exists $ends -from] && ![llength $from]) || ([dict exists $ends -to] && ![llength $to])} {
    puts $out "$name: no such registers"
    continue
  }
  set options {}
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  foreach {corner delay kind} {slow max setup fast max setup slow min hold fast min hold} {
    set path [lindex [find_timing_paths {*}$options -path_delay $delay -corner $corner] 0]
    puts $out [format "%s %s %s %.1f %s -> %s" $name $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks {*}$options -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} \
    -digits 1 >> $::env(REPORT).full
}
close $out
