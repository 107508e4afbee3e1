proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# libraries: the first sets the units, so the macros' Liberty in ns comes last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS none] {
  if {$lib ne "none"} {
    read_liberty $lib
  }
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

# cells the layout must not see: the platform's list, latches, and every flop without a scan twin
set_dont_use [setting SYNTH_DONT_USE]

set_thread_count [setting SYNTH_THREADS 4]

read_rtl -top $top [setting SYNTH_SOURCES]

# registers keep their names and polarity, so that equivalence and the B0 patch can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# unread registers that revision B0 will use
set kept {}
foreach pattern [setting SYNTH_KEEP none] {
  if {$pattern eq "none"} {
    continue
  }
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "synth.tcl: no register matches $pattern"
  }
  lappend kept {*}$cells
}
if {[llength $kept]} {
  set_dont_touch $kept
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
