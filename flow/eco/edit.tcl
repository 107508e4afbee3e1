source flow/common.tcl
source flow/scan.tcl
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(START)/6_final.odb
read_constraints
set_layout_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# where every start cell stands, to count the cells that move
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# the pins of every routed net, to find the wires that an edit leaves stale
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
set start_pins {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# The wires of nets whose pins changed go, and the global route takes them up again.
proc clear_stale_wires {} {
  set cleared 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && (![dict exists $::start_pins [$net getName]] ||
                            [dict get $::start_pins [$net getName]] ne [net_pins $net])} {
      odb::dbWire_destroy $wire
      dict set ::rerouted [$net getName] 1
      incr cleared
    }
  }
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::rerouted [$net getName] 1
    }
  }
  return $cleared
}
set rerouted {}

# fill leaves the rows until the new cells have their sites
remove_fillers
global_route -start_incremental

set new_cells {}
set removed_cells {}
set clocked {}

proc find_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    cut {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no register $name in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name has no net on $pin"
      }
    }
    default {
      error "eco: unknown net reference $reference"
    }
  }
  return $net
}

# The driver of an output port goes, with every cell that then drives nothing, such as the tie behind it.
proc eco_free_port {port} {
  set net [[$::block findBTerm $port] getNet]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      lappend ::removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set driven_only_here [expr {[llength [$input getBTerms]] == 0}]
        foreach other [$input getITerms] {
          if {![$other isOutputSignal]} {
            set driven_only_here 0
          }
        }
        if {$driven_only_here} {
          lappend queue $input
        }
      }
    }
    if {$current ne $net && [llength [$current getITerms]] == 0} {
      odb::dbNet_destroy $current
    }
  }
  puts "eco: $port freed of its driver"
}

# plain flops become the scan flops of the same size and threshold, as in the A0 floorplan
proc eco_cell {name master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set master SDFHx${size}_ASAP7_75t_$vt
  }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name is in the start database already"
  }
  lappend ::new_cells [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {name pin reference} {
  set inst [$::block findInst $name]
  set net [find_net $reference]
  [$inst findITerm $pin] connect $net
}

proc eco_clock {name} {
  lappend ::clocked [$::block findInst $name]
}

# the start netlist's loads of a register output go to a new net, but for the scan path
proc eco_move_loads {register pin reference} {
  set old [[[$::block findInst $register] findITerm $pin] getNet]
  set net [find_net $reference]
  set moved 0
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $::new_cells $inst] >= 0} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  if {$moved == 0} {
    error "eco: $register/$pin has no load to move"
  }
}

source $::env(CELLS)

# The flag leaves the core through a buffer of its own at the pin, because at the top its wire runs to
# the register map and a gate placed among the status logic cannot drive both wires within the slew limit.
set port_buffers {}
foreach port {sts_word[15]} {
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block "eco_b0_[string map {[ _ ] {}} $port]_flag"]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "eco_b0_[string map {[ _ ] {}} $port]_buffer"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $outer
  lappend new_cells $buffer
  dict set port_buffers $buffer $bterm
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed ([join $removed_cells {, }])"

# power pins, and the new registers on the clock leaf and scan enable of their own module's registers
global_connect
foreach flop $clocked {
  set module [string range [$flop getName] 0 [string last . [$flop getName]]]
  set leaves {}
  foreach inst [$block getInsts] {
    if {$inst ne $flop && [string first $module [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      dict incr leaves [[[$inst findITerm CLK] getNet] getName]
      set enable [[$inst findITerm SE] getNet]
    }
  }
  if {![dict size $leaves]} {
    error "eco: no register of [string trimright $module .] to take the clock from"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  [$flop findITerm CLK] connect [$block findNet $leaf]
  [$flop findITerm SE] connect $enable
  puts "eco: [$flop getName] on the clock leaf $leaf and scan enable [$enable getName]"
}

# first places
# Each new cell starts at the mean of the pins it shares with the start cells and the other new cells,
# found by repeated averaging, so the new logic gathers between the registers it joins. Clock, scan
# enable and nets of more than 16 pins pull nothing.
set places {}
set neighbours {}
foreach inst $new_cells {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 ||
        [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[lsearch -exact $new_cells $other_inst] >= 0} {
        lappend movable $other_inst
      } else {
        lappend fixed [scan_location $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set neighbours $inst [list $fixed $movable]
}
set anchor {0 0}
set count 0
dict for {inst pair} $neighbours {
  foreach point [lindex $pair 0] {
    set anchor [list [expr {[lindex $anchor 0] + [lindex $point 0]}] [expr {[lindex $anchor 1] + [lindex $point 1]}]]
    incr count
  }
}
set anchor [list [expr {[lindex $anchor 0] / $count}] [expr {[lindex $anchor 1] / $count}]]
foreach inst $new_cells {
  dict set places $inst $anchor
}

# a new register stands among the registers of its own module, and the logic before it gathers between
set anchored {}
foreach flop $clocked {
  set module [string range [$flop getName] 0 [string last . [$flop getName]]]
  set points {}
  foreach inst [$block getInsts] {
    if {$inst ne $flop && [string first $module [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend points [scan_location $inst]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  dict set places $flop [list $x $y]
  lappend anchored $flop
}

dict for {buffer bterm} $port_buffers {
  set box [$bterm getBBox]
  dict set places $buffer [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend anchored $buffer
}

for {set round 0} {$round < 100} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $anchored $inst] >= 0} {
      continue
    }
    lassign [dict get $neighbours $inst] fixed movable
    set points $fixed
    foreach other $movable {
      lappend points [dict get $places $other]
    }
    if {![llength $points]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Only the new cells move into free sites: every other cell is locked while the placer runs.
proc place_around {locked} {
  set statuses {}
  foreach inst $locked {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    lappend start_cells $inst
  }
}
place_around $start_cells
check_placement

# The new registers join the scan chain of the nearest start register, right behind it.
foreach flop $clocked {
  lassign [scan_location $flop] flop_x flop_y
  set nearest {}
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_location $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    lappend nearest [list $distance $inst]
  }
  set joined 0
  foreach item [lsort -integer -index 0 $nearest] {
    set previous [lindex $item 1]
    set net [[$previous findITerm QN] getNet]
    set following {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $previous} {
        lappend following $iterm
      }
    }
    # a chain's last flop feeds a scan_out port, which keeps its wire
    if {[llength $following] != 1} {
      continue
    }
    set following [lindex $following 0]
    [$flop findITerm SI] connect $net
    $following disconnect
    $following connect [[$flop findITerm QN] getNet]
    puts [format "eco: %s joins the scan chain behind %s, before %s, %.1f um away" [$flop getName] \
      [$previous getName] [[$following getInst] getName] [expr {[lindex $item 0] / double($dbu)}]]
    set joined 1
    break
  }
  if {!$joined} {
    error "eco: no scan chain to join for [$flop getName]"
  }
}

clear_stale_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 5_eco_global

# Repairs on the global routes change only the new cells: the start cells are held as they are, and
# the clock tree with them. The margins are those of the A0 route stage.
set_dont_touch $start_cells
global_route -start_incremental
repair_limits 10
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_last_gasp -skip_pin_swap -skip_remap

# Hold is repaired only where it fails: a margin just under zero keeps the repair from padding the many
# start paths that meet hold narrowly.
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast] 0] slack]
if {$worst_hold < 0} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin -0.1 -hold_missed_only -skip_cell_moves
  set_dont_use $dont_use
}
place_around $start_cells
clear_stale_wires
global_route -end_incremental
unset_dont_touch $start_cells
estimate_parasitics -global_routing
report_corners 5_eco_repaired

# cells moved, added and removed against the start
set moved {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend added $inst
  } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set out [open $results/reports/eco_cells.rpt w]
puts $out "added [llength $added]"
foreach inst $added {
  puts $out [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
}
puts $out "removed [llength $removed_cells]"
foreach name $removed_cells {
  puts $out "  $name"
}
puts $out "resized [llength $resized]"
foreach name $resized {
  puts $out "  $name"
}
puts $out "moved [llength $moved]"
foreach name $moved {
  puts $out "  $name"
}
close $out
puts "eco: [llength $added] cells added, [llength $removed_cells] removed, [llength $resized] resized, [llength $moved] moved"
if {[llength $moved] > 0 || [llength $resized] > 0} {
  error "eco: start cells moved or resized, see $results/reports/eco_cells.rpt"
}

set out [open $results/reports/eco_nets.rpt w]
foreach name [lsort [dict keys $rerouted]] {
  puts $out $name
}
close $out
puts "eco: [dict size $rerouted] nets to route"

save_stage 5_eco
