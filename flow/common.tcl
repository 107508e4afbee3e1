set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS)
set sdc_file constraints/$level.sdc
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
file mkdir $results/reports

set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64}

# cells that synthesis may not use either; flops without a scan twin are among them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

proc cell_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    }
  }
  # the kit holds a second, newer RVT SIMPLE view at FF; take the one that matches the other groups
  return [lsearch -all -inline -not $files *_250407.lib*]
}

proc read_technology {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::platform/lef/$master.lef
  }
  if {$::level eq "fsc_top"} {
    read_lef $::env(CORE_LEF)
  }
}

proc read_timing_libraries {} {
  foreach lib [cell_libraries $::corner] {
    read_liberty $lib
  }
  if {$::level eq "fsc_core"} {
    foreach master $::sram_masters {
      read_liberty $::platform/lib/NLDM/$master.lib
    }
  } else {
    read_liberty $::env(CORE_LIB)
  }
}

# read the constraints, and stop on a name that matches nothing, a port without a delay or an endpoint
# left untimed
proc read_constraints {} {
  tee -variable sdc_text [list read_sdc $::sdc_file]
  foreach line [split $sdc_text "\n"] {
    if {[regexp {STA-(0366|0367|0368|0369|0370|0371|0471)|not found|does nothing} $line]} {
      error "constraints: $line"
    }
  }
  tee -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay}
  if {[regexp {There (is|are) [0-9]+} $setup_text]} {
    error "constraints: [string trim $setup_text]"
  }
}

# Every supply net must reach every block: check_power_grid accepts a block whose supply pins no via
# touches, so count the grid's vias that land on the blocks' pin layer inside each block.
proc check_grid {pin_layer} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    tee -variable grid_text [list check_power_grid -net $net]
    if {[regexp {PSM-9097|not connected|unconnected} $grid_text]} {
      error "grid: $net is not joined to every supply pin"
    }
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq $pin_layer} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set outline [$inst getBBox]
      set count 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$outline xMin] && $x1 <= [$outline xMax] && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
          incr count
        }
      }
      if {$count == 0} {
        error "grid: no $net via reaches the $pin_layer supply pins of [$inst getName]"
      }
    }
  }
}

# slow and fast corners in one session, so that the tree and the repairs see setup and hold together
set corners {slow SS fast FF}

proc read_corner_libraries {} {
  define_corners {*}[dict keys $::corners]
  dict for {name kit_corner} $::corners {
    foreach lib [cell_libraries $kit_corner] {
      read_liberty -corner $name $lib
    }
    foreach master $::sram_masters {
      read_liberty -corner $name $::platform/lib/NLDM/$master.lib
    }
  }
}

proc set_layout_parasitics {} {
  source $::platform/setRC.tcl
  source flow/$::level/routing.tcl
}

proc load_stage {name} {
  read_timing_libraries
  read_db $::results/$name.odb
  read_constraints
  set_layout_parasitics
}

# Behind a built tree the constraints are read with clock_tree_built set, which propagates the clock
# and puts the port delays on the registers' mean arrival.
proc load_corners_stage {name} {
  read_corner_libraries
  read_db $::results/$name.odb
  read_constraints
  set_layout_parasitics
}

# Case analysis holds scan_en constant in both modes, which hides the slews of its tree from repair,
# while sign-off holds every net to the limits. Repairs of slew and load therefore see it switch, and
# keep a margin for the wires still to come.
proc repair_limits {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  read_constraints
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc report_stage {name {parasitics placement}} {
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  report_design_area > $::results/reports/$name.area.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $::results/reports/$name.setup.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
    > $::results/reports/$name.endpoints.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::results/reports/$name.hold.rpt
  report_tns > $::results/reports/$name.tns.rpt
  report_wns >> $::results/reports/$name.tns.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/reports/$name.limits.rpt
}

# worst setup and hold slack, total negative setup slack and failing ends of each corner, one line a corner
proc report_corners {name} {
  set out [open $::results/reports/$name.corners.rpt w]
  foreach corner [dict keys $::corners] {
    set figures [list corner $corner]
    foreach {kind delay} {setup max hold min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      lappend figures $kind [format %.1f $worst] ${kind}_tns [format %.1f $total] ${kind}_failing $failing
    }
    puts $out $figures
    puts "$name: $figures"
  }
  close $out
}

# Hold is repaired again on the extracted routes, with the level's own command, and the nets it touched
# are routed once more. The rows are then filled and the routed database checked.
proc finish_route {hold_repair route_options} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/5_route.spef
  read_spef $::results/5_route.spef
  report_corners 5_route_extracted
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  global_route -start_incremental
  {*}$hold_repair
  detailed_placement
  global_route -end_incremental
  set_dont_use $::dont_use
  detailed_route -output_drc $::results/reports/5_route.eco_drc.rpt {*}$route_options

  fill_and_check_route
}

# Every row is filled, taps kept. Each threshold has its own implant, so a gap takes the fill of its
# neighbours' threshold.
proc fill_and_check_route {} {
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
  tee -variable check_text [list drt::check_drc -output_file $::results/reports/5_route.check_drc.rpt]
  if {![regexp {check_drc: ([0-9]+) violations} $check_text -> markers]} {
    error "route: no count in the rule check's report"
  }
  set antennas [check_antennas -report_file $::results/reports/5_route.antenna.rpt]
  puts "route: $markers rule markers, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    set design [string map {fsc_ {}} $::level]
    error "route: the routed $design breaks the rules, see $::results/reports/5_route.check_drc.rpt"
  }
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
