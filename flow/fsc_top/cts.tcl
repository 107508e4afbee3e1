source flow/common.tcl
source flow/top_common.tcl
load_top_stage 3_place
set_dont_use $dont_use
check_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

# sinks by place in the clock plan
set core_pins {}
set row_pins {{} {} {} {}}
set strip_pins {}
set spare_pins {}
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_core([0-7])$} $name -> core]} {
    lappend core_pins $iterm
  } elseif {[string match spare_*_dff_* $name]} {
    lappend spare_pins $iterm
  } elseif {[regexp {^u_row([0-3])\.} $name -> row]} {
    lset row_pins $row [concat [lindex $row_pins $row] [list $iterm]]
  } else {
    lappend strip_pins $iterm
  }
}
if {[llength $core_pins] != 8} {
  error "cts: [llength $core_pins] core clock pins on clk, 8 expected"
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# trunk
# The trunk climbs the middle of the spine from the clock pin, with a tap level with each row's core
# clock pins. A tap feeds two branches: the cores' clock pins, and the root of the row stage's tree.
# The strip's tree hangs on the lowest tap, so that it shares the most trunk with the rows.
set spine_middle [expr {([um [[[$block findInst u_core0] getBBox] xMax]] + [um [[[$block findInst u_core1] getBBox] xMin]]) / 2}]
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set trunk_net [clock_buffer clock_root $trunk_buffer $clock_net $spine_middle 1.0]
for {set row 0} {$row < 4} {incr row} {
  set tap_y [um [lindex [[[$block findInst u_core[expr {2 * $row}]] findITerm clk] getAvgXY] 2]]
  set trunk_net [clock_buffer clock_trunk$row $trunk_buffer $trunk_net $spine_middle $tap_y]
  set core_net [clock_buffer clock_cores$row $branch_buffer $trunk_net $spine_middle [expr {$tap_y - 1.0}]]
  foreach iterm $core_pins {
    if {[[$iterm getInst] getName] in [list u_core[expr {2 * $row}] u_core[expr {2 * $row + 1}]]} {
      $iterm connect $core_net
    }
  }
  set row_net [clock_buffer clock_row$row $branch_buffer $trunk_net $spine_middle [expr {$tap_y + 1.0}]]
  foreach iterm [lindex $row_pins $row] {
    $iterm connect $row_net
  }
  if {$row == 0} {
    set strip_net [clock_buffer clock_strip $branch_buffer $trunk_net $spine_middle [expr {$tap_y - 2.0}]]
    foreach iterm $strip_pins {
      $iterm connect $strip_net
    }
  }
}
detailed_placement

# trees below the taps
# Each tree gets a clock of its own at its root while it is built, so that the tree builder balances
# the branches behind the clock gates and leaves the trunk as it stands. clk comes back with the
# constraints.
set tree_roots {clock_row0 clock_row1 clock_row2 clock_row3 clock_strip}
delete_clock [get_clocks clk]
foreach root $tree_roots {
  create_clock -name $root -period 1000 [get_pins $root/Y]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $branch_buffer -buf_list $clock_buffers -max_skew 20 -max_slew 50 -no_tree_balance
delete_clock [get_clocks $tree_roots]
detailed_placement

# Spare flops get no branches of their own: each waits off the clock until the trees stand, and then
# joins the free-running leaf nearest it.
if {[llength $spare_pins]} {
  source flow/spares.tcl
  spare_clock_join $spare_pins [lmap root $tree_roots { [[$block findInst $root] findITerm Y] getNet }]
}

set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# branch delays
# Every register of the top is to be clocked at one time T, and each core's port registers too, so the
# cores' pins at T less the clock tree inside the core. T is the latest that the trunk and trees give
# at the slow corner, and each branch root is pushed back to it by a chain of buffers of the kind the
# trees and the core's own tree are built from, so that the fast corner follows.
set groups [clock_groups]
proc sample {pins} {
  set taken {}
  for {set index 0} {$index < [llength $pins]} {incr index 8} {
    lappend taken [lindex $pins $index]
  }
  return $taken
}
proc branch_arrival {branch} {
  if {[regexp {^clock_cores([0-3])$} $branch -> row]} {
    return [core_register_arrival $row slow]
  }
  average_arrival [dict get $::branch_pins $branch] slow
}
set branch_pins {}
foreach branch {clock_row0 clock_row1 clock_row2 clock_row3 clock_strip} group {row0 row1 row2 row3 strip} {
  dict set branch_pins $branch [sample [dict get $groups $group]]
}
set branches {clock_cores0 clock_cores1 clock_cores2 clock_cores3 clock_row0 clock_row1 clock_row2 clock_row3 clock_strip}
set latest 0.0
foreach branch $branches {
  set latest [expr {max($latest, [branch_arrival $branch])}]
}
puts [format "cts: registers and core port registers aligned to %.1f ps at the slow corner" $latest]

# A chain of whole buffers comes within half a buffer of the aim; the last one is then resized to the
# drive that comes closest.
set delay_buffer BUFx4_ASAP7_75t_L
set trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach branch $branches {
  lassign [[$block findInst $branch] getLocation] x y
  set count 0
  set step 20.0
  set late [expr {$latest - [branch_arrival $branch]}]
  while {$late > $step / 2} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $branch/A] -location [list [um $x] [um $y]] \
      -buffer_name ${branch}_delay$count -net_name ${branch}_delay${count}_net
    estimate_parasitics -placement
    set step [expr {$late - ($latest - [branch_arrival $branch])}]
    set late [expr {$late - $step}]
    incr count
    if {$step <= 0} {
      error "cts: a delay buffer on $branch gained nothing"
    }
  }
  if {$count} {
    set last [[[$block findInst $branch] findITerm A] getNet]
    set last [[$last getFirstOutput] getInst]
    set best [list [expr {abs($late)}] [[$last getMaster] getName]]
    foreach master $trim_buffers {
      $last swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs($latest - [branch_arrival $branch])}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    $last swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
  }
  puts [format "cts: %s delayed by %d buffers, %.1f ps from the aim" $branch $count \
    [expr {[branch_arrival $branch] - $latest}]]
}
global_connect
detailed_placement

# port budgets follow the tree
read_top_constraints
estimate_parasitics -placement
report_clock_plan $results/reports/4_cts_tree.plan.rpt
report_corners 4_cts_tree

# slew and load, the scan_en tree included
set scan_enable [[$block findBTerm scan_en] getNet]
repair_top_limits 20

# timing repair at both corners
# The clock tree stays as balanced above. Hold repair may use the delay cells that the platform bars.
repair_timing -setup -setup_margin 10 -skip_last_gasp
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_hold 8
set_dont_use $dont_use
detailed_placement
check_placement
global_connect

# The largest fanout in the scan_en tree stays below what one buffer drives at the shift clock.
proc tree_fanout {net} {
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set widest [expr {max($widest, [tree_fanout [[$inst findITerm Y] getNet]])}]
    }
  }
  return $widest
}
set widest [tree_fanout $scan_enable]
puts "cts: scan_en drives [llength [$scan_enable getITerms]] pins at the port, at most $widest on a net of its tree"
if {[llength [$scan_enable getITerms]] > 16 || $widest > 128} {
  error "cts: scan_en is not buffered as a tree"
}

report_stage 4_cts
report_corners 4_cts
report_clock_plan $results/reports/4_cts.plan.rpt
report_clock_latency > $results/reports/4_cts.clock.rpt
foreach corner [dict keys $corners] {
  report_clock_skew -corner $corner >> $results/reports/4_cts.clock.rpt
}
report_cts -out_file $results/reports/4_cts.tree.rpt
save_stage 4_cts
