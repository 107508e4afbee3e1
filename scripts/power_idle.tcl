# Power of the routed core at TT while idle after reset, from a gate-level run's dump of the core.

# power the specification adds to each SRAM, in mW
set sram_constant_mw {fakeregfile_128x64 1.5 fakeram_256x128 2.5 fakeregfile_64x64 0.8}
set period_ns 1.0
set output_load_pf 0.010
set input_driver BUFx4_ASAP7_75t_R

set failures {}
proc fail {name reason} {
  lappend ::failures [list $name $reason]
}
proc finish_failed {} {
  foreach failure $::failures {
    puts "FAIL  [lindex $failure 0]: [lindex $failure 1]"
  }
  puts "power idle: no figure"
  exit 1
}

foreach name {NETLIST LEFS LIBS SIM_LOG VCD SCOPE GRADE RUN OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail $name "not set"
  }
}
if {[llength $failures]} { finish_failed }
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $::env(NETLIST) $::env(SIM_LOG) $::env(VCD) {*}$::env(LEFS) {*}$::env(LIBS) {*}$spef] {
  if {![file readable $file]} {
    fail input "cannot read $file"
  }
}
if {[llength $failures]} { finish_failed }

# the run's own account of its window
set cycles 0
set log [open $::env(SIM_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^IDLE window (\d+) cycles} $line -> count]} {
    set cycles $count
  } elseif {[string match "IDLE ERROR*" $line]} {
    fail simulation [string range $line 11 end]
  }
}
close $log
if {$cycles == 0} {
  fail simulation "$::env(SIM_LOG) has no window line, so the run did not end"
}

# Past its first values, the dump must hold no unknown value, nor a change away from one, because the
# power tool would count each such change as half a transition.
set vcd [open $::env(VCD)]
array set unknown_at_start {}
set body 0
set changes 0
while {[gets $vcd line] >= 0} {
  switch -- [string index $line 0] {
    0 - 1 {
      set unknown 0
      set id [string range $line 1 end]
    }
    x - X - z - Z {
      set unknown 1
      set id [string range $line 1 end]
    }
    b - B {
      set space [string first " " $line]
      set id [string range $line [expr {$space + 1}] end]
      set unknown [regexp {[xXzZ]} [string range $line 1 $space]]
    }
    # {
      if {$body == 1} { set body 2 }
      continue
    }
    default {
      if {$line eq {$dumpvars}} { set body 1 }
      continue
    }
  }
  if {$body == 1} {
    if {$unknown} { set unknown_at_start($id) 1 }
  } elseif {$body == 2 && ($unknown || [info exists unknown_at_start($id)])} {
    incr changes
  }
}
close $vcd
if {$body != 2} {
  fail dump "no value change after the first values in $::env(VCD)"
}
if {$changes > 0} {
  fail dump "$changes changes to or from an unknown value in $::env(VCD)"
}

# design, parasitics and port environment
if {[catch {
  suppress_message STA 1212
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design fsc_core
  if {$spef ne ""} {
    read_spef $spef
  }
  set_cmd_units -time ns -capacitance pF
  create_clock -name clk -period $period_ns [get_ports clk]
  set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
  set_load $output_load_pf [all_outputs]
  # The dump needs a clock to be read, but with one defined the power tool takes every clock pin's
  # activity from the clock and never visits the SRAM outputs behind them. Removed, the clock port
  # seeds activity like any other input.
  read_vcd -scope $::env(SCOPE) $::env(VCD)
  delete_clock [all_clocks]
} error]} {
  fail input $error
  finish_failed
}

# every loaded driver annotated, or the parasitics belong to another layout
if {$spef ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated_drivers 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$object ne ""} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail parasitics "unannotated driver $name is not in the netlist"
      continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      incr unannotated_drivers
    }
  }
  if {$unannotated_drivers > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail parasitics "$spef leaves $unannotated_drivers loaded drivers unannotated, so it does not fit the netlist"
  }
}

# Every signal pin must take its activity from the dump. A pin left out would get the tool's default
# activity, which is far above an idle core's.
set pins 0
set unannotated {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
foreach pin [lrange $unannotated 0 19] {
  fail $pin "no activity in the dump"
}
if {[llength $unannotated] > 20} {
  fail unannotated "[llength $unannotated] pins in all have no activity in the dump"
}
set clock_activity [get_property [get_ports clk] activity]
set expected_density [expr {2.0 / ($period_ns * 1e-9)}]
if {[lindex $clock_activity 2] ne "vcd"
    || abs([lindex $clock_activity 0] - $expected_density) > 0.01 * $expected_density} {
  fail clk "activity $clock_activity in the dump, not two edges every $period_ns ns"
}
if {$pins == 0} {
  fail $::env(NETLIST) "no pin of a cell is connected"
}
if {[llength $failures]} { finish_failed }

report_power

# cells and SRAM views, then the constant SRAM power on top
set sram_view_w 0.0
set sram_constant_w 0.0
set sram_count 0
set cell_w 0.0
set cell_leakage_w 0.0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[dict exists $sram_constant_mw $cell]} {
    set sram_view_w [expr {$sram_view_w + $total}]
    set sram_constant_w [expr {$sram_constant_w + 1e-3 * [dict get $sram_constant_mw $cell]}]
    incr sram_count
  } elseif {[string match fake* $cell]} {
    fail [get_full_name $inst] "SRAM $cell has no constant power given"
  } else {
    set cell_w [expr {$cell_w + $total}]
    set cell_leakage_w [expr {$cell_leakage_w + $leakage}]
  }
}
if {[llength $failures]} { finish_failed }

set sram_w [expr {$sram_view_w + $sram_constant_w}]
set total_w [expr {$sram_w + $cell_w}]
set rows [list \
  [list total_mw [format %.3f [expr {1e3 * $total_w}]]] \
  [list sram_mw [format %.3f [expr {1e3 * $sram_w}]]] \
  [list sram_views_mw [format %.3f [expr {1e3 * $sram_view_w}]]] \
  [list sram_constant_mw [format %.3f [expr {1e3 * $sram_constant_w}]]] \
  [list cells_mw [format %.3f [expr {1e3 * $cell_w}]]] \
  [list cells_leakage_mw [format %.3f [expr {1e3 * $cell_leakage_w}]]] \
  [list srams $sram_count] \
  [list window_cycles $cycles] \
  [list annotated_pins $pins]]

set table [open $::env(OUT) w]
puts $table "# power of $::env(GRADE) idle after reset at TT, $cycles cycles with the clock running and no fragment"
puts $table "# generated by scripts/power_idle.tcl from $::env(NETLIST), [expr {$spef eq "" ? "no parasitics" : $spef}]\
  and $::env(VCD), made by $::env(RUN)"
puts $table "figure\tvalue"
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table

puts "idle power of $::env(GRADE) at TT, $cycles cycles after reset"
foreach row $rows {
  puts [format "  %-18s %10s" {*}$row]
}
puts "power idle: wrote $::env(OUT)"
