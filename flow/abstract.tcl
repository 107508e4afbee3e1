source flow/common.tcl

# One corner a session, so that each view keeps its own clock-to-output. The ports' drivers stay
# out, because the model would count the clock port's driver into every arc.
set ::env(SDC_IDEAL_DRIVERS) 1
set ::clock_tree_built 1
load_stage 6_final
read_spef $results/6_final.spef

set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
