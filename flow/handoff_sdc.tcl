source flow/common.tcl
if {$level eq "fsc_top"} {
  source flow/top_common.tcl
}
set mode $::env(MODE)
set output $::env(OUTPUT)
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(SDC_IDEAL_DRIVERS)]} {
  unset ::env(SDC_IDEAL_DRIVERS)
}

# The port delays name the register nearest the mean clock arrival. All three corners of the sign-off
# are read, so that the register chosen stays near the mean at each of them.
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
dict for {name kit_corner} $corners {
  foreach lib [cell_libraries $kit_corner] {
    read_liberty -corner $name $lib
  }
  if {$level eq "fsc_core"} {
    foreach master $sram_masters {
      read_liberty -corner $name $platform/lib/NLDM/$master.lib
    }
  } else {
    read_liberty -corner $name $::env(CORE_VIEW_DIR)/fsc_core_$name.lib
  }
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# constraints as the sign-off reads them, behind the built tree
set ::clock_tree_built 1
if {$level eq "fsc_top"} {
  read_top_constraints
} else {
  read_constraints
}
set_propagated_clock [all_clocks]

set written $output.written
write_sdc -digits 4 $written
set in [open $written]
set text [read $in]
close $in
file delete $written

# The writer names the library of each driving cell and derated cell, which differs from corner to
# corner, and repeats a derate for every corner's copy of a cell. Each is written once, by cell name.
set kept {}
set command ""
foreach line [split $text "\n"] {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
    continue
  }
  append command $line
  if {[string index $line end] eq "\\"} {
    append command "\n"
    continue
  }
  regsub {^(set_driving_cell .*)-library \S+ } $command {\1} command
  regsub -all {get_lib_cells \{[^/\}]+/} $command "get_lib_cells \{*/" command
  if {$command ni $kept} {
    lappend kept $command
  }
  set command ""
}

# every kind of constraint of the project's file must come through
set in [open $sdc_file]
set project [read $in]
close $in
set used {}
foreach line [split $project "\n"] {
  if {[regexp {^\s*((set|create)_[a-z_]+)\s} $line -> name]} {
    dict set used $name 1
  }
}
set missing {}
foreach name [dict keys $used] {
  if {![llength [lsearch -all -regexp $kept "^$name\\M"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "hand-off constraints: the written $mode constraints lack [join $missing {, }]"
}

set out [open $output w]
puts $out [join $kept "\n"]
close $out
puts "hand-off constraints: $output, [llength $kept] commands"
