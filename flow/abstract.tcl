source flow/common.tcl

# One corner a session, so that each view keeps its own clock-to-output. The ports' drivers stay
# out, because the model would count the clock port's driver into every arc.
set ::env(SDC_IDEAL_DRIVERS) 1
set ::clock_tree_built 1
if {$level eq "fsc_top"} {
  source flow/top_common.tcl
  read_timing_libraries
  read_db $results/6_final.odb
  read_top_constraints
  set_layout_parasitics
} else {
  load_stage 6_final
}
read_spef $results/6_final.spef

set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
