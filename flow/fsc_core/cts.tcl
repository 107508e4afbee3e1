source flow/common.tcl
load_corners_stage 3_place
set_dont_use $dont_use
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# macros off the clock
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so
# their clock pins wait on a net of their own until the register tree stands.
# An SRAM whose clock pins have gates of their own waits the same way, by its gates' clock pins.
proc only_macro_loads {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}
set macro_clock_pins {}
set macro_gate_pins {}
set gated_macro_pins 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [only_macro_loads [[$inst findITerm GCLK] getNet]]} {
    lappend macro_gate_pins $iterm
    incr gated_macro_pins [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  }
}
if {[llength $macro_clock_pins] + $gated_macro_pins != 11} {
  error "cts: [llength $macro_clock_pins] macro clock pins on clk and $gated_macro_pins behind gates, 11 expected"
}
foreach iterm [concat $macro_clock_pins $macro_gate_pins] {
  $iterm disconnect
}

# Spare flops wait off the clock too, so that the tree builder gives them no branches of their own.
set spare_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_*_dff_* [[$iterm getInst] getName]]} {
    lappend spare_clock_pins $iterm
    $iterm disconnect
  }
}

# register tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 25 -max_slew 50

# The buffers of the free-running tree whose nets reach register clock pins. Clock gates end the
# search, because an SRAM behind one would lose edges.
proc free_leaf_buffers {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[free_leaf_buffers [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}
set leaves [free_leaf_buffers $clock_net]
if {![llength $leaves]} {
  error "cts: the tree has no free-running leaf buffer"
}

# the free-running leaf buffer nearest a point
proc nearest_leaf {leaves pin_x pin_y} {
  set nearest {}
  set distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq {} || $length < $distance} {
      set nearest $leaf
      set distance $length
    }
  }
  return [list $nearest $distance]
}

# The buffer or gate of a macro stands just past the rows' cut from the pin edge, level with the pins,
# so that its wires reach them straight along M4. The rclk pins lie one spacing below a supply bar of
# the macro, and a wire that drops onto them from above gets a metal patch that runs into the macro
# and breaks the spacing.
proc place_beside_pins {driver macro pin_x pin_y} {
  set outline [$macro getBBox]
  set reach [expr {int(2.7 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $reach - [[$driver getMaster] getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $reach}]
  }
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED
}

# gated macros on the register tree
# Each SRAM gate takes the place of a leaf buffer near its SRAM's pins, and is sized for the pins it
# drives, about 25 fF each. A gate takes about 70 ps at the slow corner against a leaf buffer's 40, so
# its clock pin joins whichever of the nets above the nearest leaf buffer, up to two levels, brings
# its SRAM's edges nearest the registers' mean arrival, measured on the placement's wires.
proc tree_nets_above {leaf levels} {
  set nets {}
  set inst $leaf
  while {[llength $nets] < $levels} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set inst $driver
  }
  return $nets
}

proc latest_arrival {iterms} {
  set latest {}
  foreach iterm $iterms {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set db [ord::get_db]
if {[llength $macro_gate_pins]} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: registers' mean clock arrival %.1f ps at the slow corner" $register_arrival]
}
foreach iterm $macro_gate_pins {
  set gate [$iterm getInst]
  set pins {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend pins $load
    }
  }
  set macro [[lindex $pins 0] getInst]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  lassign [nearest_leaf $leaves $pin_x $pin_y] nearest distance
  $gate swapMaster [$db findMaster [expr {[llength $pins] > 1 ? "ICGx5_ASAP7_75t_L" : "ICGx3_ASAP7_75t_L"}]]
  place_beside_pins $gate $macro $pin_x $pin_y

  set best {}
  foreach net [tree_nets_above $nearest 2] {
    $iterm connect $net
    estimate_parasitics -placement
    set offset [expr {[latest_arrival $pins] - $register_arrival}]
    if {$best eq {} || abs($offset) < abs([lindex $best 1])} {
      set best [list $net $offset]
    }
    $iterm disconnect
  }
  lassign $best net offset
  $iterm connect $net
  puts [format "cts: %s gated by %s for %d pins on %s, near %s %.1f um from its pins, %+.1f ps from the registers" \
    [$macro getName] [$gate getName] [llength $pins] [$net getName] [$nearest getName] \
    [ord::dbu_to_microns $distance] $offset]
}

# macros on the register tree
# Each macro gets a buffer of its own on the input net of the free-running leaf buffer nearest its
# pins, so it is clocked with the registers around it. Its two clock pins load 50 fF, as much as a
# full leaf, so they share no leaf net.
set macro_buffer BUFx12f_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  lassign [nearest_leaf $leaves $pin_x $pin_y] nearest distance
  set name [regsub -all {[.\[\]]} [$inst getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  place_beside_pins $buffer $inst $pin_x $pin_y
  puts [format "cts: %s on %s, fed beside %s %.1f um from its pins" [$inst getName] [$buffer getName] \
    [$nearest getName] [ord::dbu_to_microns $distance]]
}

# Each spare flop gets a small buffer of its own beside it, on the input net of the free-running
# leaf buffer nearest it, so that it is clocked with the registers around it. Hung on the leaf net
# itself, its wire broke the clock slew limit there.
foreach iterm $spare_clock_pins {
  set flop [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_leaf $leaves $pin_x $pin_y] nearest distance
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clkbuf_[$flop getName]]
  set net [odb::dbNet_create $block clknet_[$flop getName]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}
if {[llength $spare_clock_pins]} {
  puts "cts: [llength $spare_clock_pins] spare flops each on a buffer beside the nearest free-running leaf"
}

# A link input that meets logic gets a buffer at the port, so that no gate of the core is driven
# from the top's wire. Inputs that go straight to a register or a buffer keep their nets.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|SDFH)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic && [$bterm getName] ni {clk scan_en}} {
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer_$name \
      -net_name port_net_$name
    incr port_buffers
  }
}
puts "cts: $port_buffers link inputs buffered at the port"
global_connect
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency > $results/reports/4_cts.clock.rpt
foreach corner [dict keys $corners] {
  report_clock_skew -corner $corner >> $results/reports/4_cts.clock.rpt
}
report_cts -out_file $results/reports/4_cts.tree.rpt
report_corners 4_cts_tree

# slew and load, the scan_en tree included
set scan_enable [[$block findBTerm scan_en] getNet]
repair_limits 20

# timing repair at both corners
# Hold repair may use the delay cells that the platform bars: they pad the port and SRAM paths with
# far fewer cells than buffers do.
repair_timing -setup -setup_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 8
set_dont_use $dont_use
detailed_placement
check_placement
global_connect

# The largest fanout in the scan_en tree stays below what one buffer drives at the shift clock.
proc tree_fanout {net} {
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set widest [expr {max($widest, [tree_fanout [[$inst findITerm Y] getNet]])}]
    }
  }
  return $widest
}
set widest [tree_fanout $scan_enable]
puts "cts: scan_en drives [llength [$scan_enable getITerms]] pins at the port, at most $widest on a net of its tree"
if {[llength [$scan_enable getITerms]] > 16 || $widest > 64} {
  error "cts: scan_en is not buffered as a tree"
}

report_stage 4_cts
report_corners 4_cts
save_stage 4_cts
