source flow/common.tcl
source flow/scan.tcl
load_stage 2_grid
set_dont_use $dont_use
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# spare islands beside each core row in the spine and along the strip, and the revision cells, where
# a revision asks for them
if {[info exists ::env(SPARE_STRIP)]} {
  source flow/spares.tcl
  spare_islands [spare_top_points $::env(SPARE_STRIP)] clk scan_en
  revision_cells {*}$::env(REVISION_AT)
}

# first placement, which orders the scan chains
set density 0.6
global_placement -density $density

# Chains 0 to 31 shift on clk: chain 4c+j runs through chain j of core c and then through a share of
# the top's clk flops, cut by row and column so that each share lies near its core. The core comes
# first so that its scan input has a net of its own, which the core's timing model needs. Chain 32
# holds every pclk flop.
set block [ord::get_db_block]
set clk_flops [scan_flops clk]

# At 1.1 GHz the func bound on a scan output leaves too little for the climb from a northern row, so
# there each clk chain ends on the strip flop nearest its scan_out pin, and the climb becomes a hop
# inside the chain, which only shift times.
set chain_ends {}
if {[info exists ::env(SCAN_ENDS_SOUTH)]} {
  for {set index 0} {$index < 32} {incr index} {
    set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set distance {}
    foreach flop $clk_flops {
      if {[string match {*.stage1*} [$flop getName]]} {
        continue
      }
      lassign [scan_location $flop] x y
      set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq {} || $length < $distance} {
        set nearest $flop
        set distance $length
      }
    }
    dict set chain_ends $index $nearest
    set clk_flops [lsearch -all -inline -exact -not $clk_flops $nearest]
  }
}

set clk_flops [lsort -command {apply {{a b} {
  expr {[lindex [scan_location $a] 1] - [lindex [scan_location $b] 1]}
}}} $clk_flops]
set chains {}
for {set row 0} {$row < 4} {incr row} {
  set total [llength $clk_flops]
  set in_row [lrange $clk_flops [expr {$row * $total / 4}] [expr {($row + 1) * $total / 4 - 1}]]
  set in_row [lsort -command {apply {{a b} {
    expr {[lindex [scan_location $a] 0] - [lindex [scan_location $b] 0]}
  }}} $in_row]
  set half [expr {[llength $in_row] / 2}]
  foreach column {0 1} flops [list [lrange $in_row 0 [expr {$half - 1}]] [lrange $in_row $half end]] {
    set core [$block findInst u_core[expr {2 * $row + $column}]]
    set shares [scan_order $flops 4 5.4]
    for {set chain 0} {$chain < 4} {incr chain} {
      set elements [list [list $core "scan_in\[$chain\]" "scan_out\[$chain\]"]]
      lappend elements {*}[lmap flop [scan_end_clear [lindex $shares $chain]] { list $flop SI QN }]
      set index [expr {4 * (2 * $row + $column) + $chain}]
      set share [lindex $shares $chain]
      if {[dict exists $chain_ends $index]} {
        lappend elements [list [dict get $chain_ends $index] SI QN]
        lappend share [dict get $chain_ends $index]
      }
      scan_connect "scan_in\[$index\]" $elements "scan_out\[$index\]"
      lappend chains $share
    }
  }
}
set pclk_chain [scan_end_clear [lindex [scan_order [scan_flops pclk] 1 5.4] 0]]
scan_connect "scan_in\[32\]" [lmap flop $pclk_chain { list $flop SI QN }] "scan_out\[32\]"
lappend chains $pclk_chain
scan_report $results/reports/scan_chains.rpt $chains
read_constraints

# timing-driven placement from the first one, then a buffer at every port that switches, and design
# rule repair
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
global_connect
detailed_placement
check_placement

report_stage 3_place
save_stage 3_place
write_verilog $results/3_place.v
