source flow/common.tcl
set ::clock_tree_built 1
if {$level eq "fsc_top"} {
  source flow/top_common.tcl
  read_top_corner_libraries
  read_db $::env(START)/6_final.odb
  read_top_constraints
  set top_layer M7
} else {
  read_corner_libraries
  read_db $::env(START)/6_final.odb
  read_constraints
  set top_layer M5
}
set_layout_parasitics


# the free spare of a kind nearest a point in um, taken from the free ones
set spare_taken {}
proc spare_take {kind x_um y_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nearest {}
  set distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_*_${kind}_* $name] || $name in $::spare_taken} {
      continue
    }
    # A spare is in use once a data input leaves the island's tie net or, for a gate, once its output
    # drives a load. A spare flop's output always drives the next scan input.
    set used 0
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {!$flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          set used 1
        }
      } elseif {[$iterm isInputSignal] && $pin ni {SI SE CLK}} {
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    lassign [$inst getLocation] x y
    set length [expr {abs($x - $x_um * $dbu) + abs($y - $y_um * $dbu)}]
    if {$distance eq {} || $length < $distance} {
      set nearest $inst
      set distance $length
    }
  }
  if {$nearest eq {}} {
    error "spares: no free $kind"
  }
  lappend ::spare_taken [$nearest getName]
  puts [format "eco: %s taken, %.1f um from (%.1f, %.1f)" [$nearest getName] [expr {$distance / double($dbu)}] $x_um $y_um]
  return $nearest
}

# a pin of a cell moved to a net; the old net, a tie net perhaps, keeps its other pins
proc spare_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# a pin of a cell taken off its net, which is returned
proc spare_cut {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spares: [$inst getName] has no net on $pin"
  }
  set net [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  return $net
}

# the net on a pin, made if the pin has none
proc spare_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[][\\.$]} "eco_[$inst getName]_$pin" _]]
    $iterm connect $net
  }
  return $net
}

# the one cell of that name, by its name in the netlist
proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc spare_location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}


set block [ord::get_db_block]

# the base: every cell with its master, place and orientation, and every routed net with its pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_pins {}
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}

# the change: only connections, on spare and revision cells and the nets they join
global_route -start_incremental
source $::env(CHANGE)

# The wires of every net whose pins changed are taken up; the router lays them again and leaves
# every other wire where it stands.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "eco: [llength $changed] nets changed: [lsort $changed]"

set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $results/reports/5_route.drc.rpt {*}$route_options

# every cell of the base, filler and decap included, stands as it stood, and no cell is new
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    lappend moved "$name (new)"
  } elseif {[dict get $base_cells $name] ne $now} {
    lappend moved "$name ([dict get $base_cells $name] -> $now)"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend moved "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $moved]} {
  error "eco: cells differ from the base: [join [lrange $moved 0 9] {, }]"
}
puts "eco: [dict size $base_cells] cells as in the base"

# checks of the routed database
tee -variable check_text [list drt::check_drc -output_file $results/reports/5_route.check_drc.rpt]
if {![regexp {check_drc: ([0-9]+) violations} $check_text -> markers]} {
  error "eco: no count in the rule check's report"
}
set antennas [check_antennas -report_file $results/reports/5_route.antenna.rpt]
puts "eco: $markers rule markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "eco: the changed layout breaks the rules, see $results/reports/5_route.check_drc.rpt"
}

# timing through the changed nets, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_corners 5_route
set through [get_nets -quiet $changed]
if {[llength $through]} {
  report_checks -through $through -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $results/reports/5_route.changed_setup.rpt
  report_checks -through $through -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $results/reports/5_route.changed_hold.rpt
}

save_stage 5_route
