source flow/common.tcl
set ::env(SDC_IDEAL_DRIVERS) 1
load_stage 3_place
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
