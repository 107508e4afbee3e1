source flow/common.tcl
load_stage 6_final
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_constraints

# clock arrival of every SRAM clock pin against the registers', at the slow corner, in the constraints' unit (ps)
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {![llength $arrivals]} {
  error "sram latency: no register clock pin found"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set out [open $results/reports/sram_latency.rpt w]
puts $out [format "registers %d  earliest %.1f ps  mean %.1f ps  latest %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] $mean [lindex $arrivals end]]
set pins 0
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set arrival [get_property $pin arrival_max_rise]
      puts $out [format "%-28s %.1f ps  %+.1f ps from the registers' mean" [get_full_name $pin] $arrival \
        [expr {$arrival - $mean}]]
      incr pins
    }
  }
}
close $out
if {$pins != 11} {
  error "sram latency: $pins SRAM clock pins found, 11 expected"
}
