source flow/common.tcl
source flow/top_common.tcl
set ::clock_tree_built 1
load_top_stage 5_route

# the database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAP* FILLER*} $results/6_final.v

# extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

report_stage 6_final none
report_corners 6_final
report_clock_plan $results/reports/6_final.plan.rpt
report_clock_latency > $results/reports/6_final.clock.rpt
foreach corner [dict keys $corners] {
  report_clock_skew -corner $corner >> $results/reports/6_final.clock.rpt
}
