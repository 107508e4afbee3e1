if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "fsc_core.sdc: unknown mode '$mode'"
}
# the functional clock period in ps: 1000 for A0 and B0, and the grade's own for C0
if {[info exists ::CLK_PERIOD]} {
  set func_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set func_period $::env(CLK_PERIOD)
} else {
  set func_period 1000
}
set period [dict get [list func $func_period shift 10000] $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls are 0 in func and 1 in shift; they select the scan path and hold the clock gates open
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports {test_mode scan_en}]

# port environment
set_load 10 [all_outputs]
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]

# spine links
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]

set link_inputs [get_ports {rst_n disp_valid disp_data[*] texreq_ready texret_valid texret_data[*]
                            color_ready pload_valid pload_data[*] ctl_window[*] ctl_status_clr[*] scan_in[*]}]
set_input_delay {*}$outside -max $half $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

set link_outputs [get_ports {disp_ready texreq_valid texreq_data[*] texret_ready color_valid color_data[*]
                             pload_ready sts_word[*] sts_issue scan_out[*]}]
set_output_delay {*}$outside -max $half $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
