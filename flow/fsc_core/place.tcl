source flow/common.tcl
source flow/scan.tcl
load_stage 2_grid
set_dont_use $dont_use

# spare islands on a grid of columns and rows, where a revision asks for them
if {[info exists ::env(SPARE_GRID)]} {
  source flow/spares.tcl
  set islands [spare_islands [spare_grid {*}$::env(SPARE_GRID)] clk scan_en 1e6]
  if {[info exists ::env(SPARE_FILL)]} {
    spare_fill $islands $::env(SPARE_FILL) clk scan_en
  }
}

# first placement, which orders the scan chains
set density 0.55
global_placement -density $density

# four chains, each a band of the core from west to east and back to its ports on the west edge
set chains [scan_order [scan_flops] 4 5.4]
for {set chain 0} {$chain < 4} {incr chain} {
  set elements [lmap flop [lindex $chains $chain] { list $flop SI QN }]
  scan_connect "scan_in\[$chain\]" $elements "scan_out\[$chain\]"
}
scan_report $results/reports/scan_chains.rpt $chains
read_constraints

# timing-driven placement from the first one, then design rule repair
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement
check_placement

report_stage 3_place
save_stage 3_place
write_verilog $results/3_place.v
