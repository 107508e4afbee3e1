source flow/common.tcl
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set skew_limit 30.0
set report $::env(REPORT)
foreach input {TOP_NETLIST TOP_SPEF CORE_NETLIST CORE_SPEF} {
  if {![file readable $::env($input)] || [file size $::env($input)] == 0} {
    error "flat timing: $input ($::env($input)) is missing or empty"
  }
}

# the cluster flat, cores from their own netlist and parasitics
define_corners {*}[dict keys $corners]
dict for {name kit_corner} $corners {
  foreach lib [cell_libraries $kit_corner] {
    read_liberty -corner $name $lib
  }
  foreach master $sram_masters {
    read_liberty -corner $name $platform/lib/NLDM/$master.lib
  }
}
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fsc_top

tee -variable sdc_text [list read_sdc constraints/fsc_top.sdc]
if {[regexp -line {^.*(STA-0366|STA-0367|STA-0368|STA-0369|STA-0370|STA-0371|STA-0471|not found).*$} $sdc_text line]} {
  error "flat timing: constraints: $line"
}

# the SRAMs have a typical view only, so they get twice the cells' derate, as in the core's constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]

read_spef $::env(TOP_SPEF)
set cores {}
foreach inst [get_cells u_core*] {
  lappend cores [get_full_name $inst]
}
if {[llength $cores] != 8} {
  error "flat timing: [llength $cores] cores in the top's netlist, 8 expected"
}
foreach core $cores {
  read_spef -path $core $::env(CORE_SPEF)
}
# Every driver with a load has parasitics; outputs left open (spare carries, unread SRAM bits) have none.
tee -quiet -variable annotation_text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation_text]} {
  error "flat timing: no count of unannotated drivers"
}
set unannotated {}
foreach line [split $annotation_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated]} {
  error "flat timing: [llength $unannotated] drivers with loads have no parasitics, such as [lrange $unannotated 0 4]"
}

set out [open $report w]
file delete [file rootname $report].paths.rpt
proc record {line} {
  puts $::out $line
  puts "flat timing: $line"
}
set misses {}

# worst and total negative slack, setup and hold, at each corner
foreach corner [dict keys $corners] {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 0]
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    record [format "%s %s %s: worst %.1f ps, total %.1f ps, %d ends failing" $mode $corner $kind $worst $total \
      [llength $paths]]
    report_checks -path_delay $delay -corner $corner -format full_clock_expanded >> [file rootname $report].paths.rpt
    if {$worst < 0} {
      lappend misses "$corner $kind $worst ps"
    }
  }
}

# arrival of the rising clk edge at a register's clock pin, midway between early and late
proc arrival {pin corner} {
  if {[dict exists $::arrivals $corner $pin]} {
    return [dict get $::arrivals $corner $pin]
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flat timing: no clk arrival at $pin at the $corner corner"
  }
  dict set ::arrivals $corner $pin [expr {($early + $late) / 2}]
  return [dict get $::arrivals $corner $pin]
}
set arrivals {}

proc clock_pin {register} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet "$register/$name"]
    if {$pin ne ""} {
      return [get_full_name $pin]
    }
  }
  error "flat timing: no clock pin on $register"
}

# Skew of each link between a spine stage and a core's port registers: the capturing register's
# clock arrival less the launching one's, at each corner.
foreach core $cores {
  regexp {u_core(\d+)} $core -> number
  set row [expr {$number / 2}]
  set links {}
  set gates 0
  foreach pin [get_pins $core/*] {
    set name [get_name $pin]
    if {[regexp {^(clk|scan_|test_mode)} $name]} {
      continue
    }
    foreach path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 64 \
                    -endpoint_path_count 1] {
      set from [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      set to [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set spine [expr {[string match "$core/*" $from] ? $to : $from}]
      if {![string match "u_row$row.*" $spine] || !([string match "$core/*" $from] || [string match "$core/*" $to])} {
        error "flat timing: a path through $name of $core runs from $from to $to, not between u_row$row and the core"
      }
      # a clock gate's enable is timed against the gate's clock, which comes ahead of its registers'
      if {[string match ICG* [get_property [get_cells $from] ref_name]] ||
          [string match ICG* [get_property [get_cells $to] ref_name]]} {
        incr gates
        continue
      }
      lappend links [list [clock_pin $from] [clock_pin $to]]
    }
  }
  set links [lsort -unique $links]
  if {![llength $links]} {
    error "flat timing: no timed link between u_row$row and $core"
  }
  foreach corner [dict keys $corners] {
    set worst 0.0
    set worst_link {}
    set spine_sum 0.0
    set core_sum 0.0
    foreach link $links {
      lassign $link launch capture
      set skew [expr {[arrival $capture $corner] - [arrival $launch $corner]}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_link $link
      }
      if {[string match "$core/*" $launch]} {
        set core_sum [expr {$core_sum + [arrival $launch $corner]}]
        set spine_sum [expr {$spine_sum + [arrival $capture $corner]}]
      } else {
        set spine_sum [expr {$spine_sum + [arrival $launch $corner]}]
        set core_sum [expr {$core_sum + [arrival $capture $corner]}]
      }
    }
    set count [llength $links]
    record [format "%s %s %s: %d links (%d more into clock gates), spine stage at %.1f ps, port registers at %.1f ps,\
 worst skew %.1f ps (%s to %s)" $mode $corner $core $count $gates [expr {$spine_sum / $count}] \
      [expr {$core_sum / $count}] $worst {*}$worst_link]
    if {abs($worst) > $skew_limit} {
      lappend misses [format "%s %s skew %.1f ps" $corner $core $worst]
    }
  }
}
close $out

if {[llength $misses]} {
  error "flat timing: [llength $misses] misses: [join $misses {; }]"
}
puts "flat timing: $mode met at both corners, every link within $skew_limit ps"
