if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "fsc_top.sdc: unknown mode '$mode'"
}
# the functional clock period in ps: 1000 for A0 and B0, and the grade's own for C0
if {[info exists ::CLK_PERIOD]} {
  set func_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set func_period $::env(CLK_PERIOD)
} else {
  set func_period 1000
}
set clk_period [dict get [list func $func_period shift 10000] $mode]
set pclk_period 10000

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls are 0 in func and 1 in shift; they select the scan path, hold the clock gates open
# and hold both synchronized resets released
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

# clk and pclk crossings
# The APB handshake holds address, data and the read word steady while its request or acknowledge
# passes two synchronizer flops, so every path between the clocks gets one clk period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asserted at any time and reach only the first flop of their synchronizers,
# so they are bounded to one clk period from the pin and have no hold check. Their input delays below
# only name the clock of their own domain.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# south edge
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

proc port_budget {reference delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
  }
}

set clk_inputs {texret_valid texret_data[*] texreq_ready disp_valid disp_data[*] pload_valid pload_data[*]
                color_ready}
set clk_outputs {texret_credit texreq_valid texreq_data[*] disp_ready pload_ready color_valid color_data[*]}
set apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr}

# chains 0 to 31 shift on clk, chain 32 on pclk
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}

if {$mode eq "func"} {
  port_budget $at_clk 0 {rst_n} {}
  port_budget $at_pclk 0 {presetn} {}
  port_budget $at_clk 350 {texret_valid texret_data[*] texreq_ready} {texret_credit texreq_valid texreq_data[*]}
  port_budget $at_clk 400 {disp_valid disp_data[*]} {disp_ready}
  port_budget $at_clk 450 {pload_valid pload_data[*]} {pload_ready}
  port_budget $at_clk 500 {color_ready} {color_valid color_data[*]}
  port_budget $at_pclk 4000 $apb_inputs $apb_outputs

  # The scan ports carry data only while shifting, where they get 4 ns outside. In func a chain may
  # run through a core of the top row, 500 um from its pins, so they get no outside delay, and both
  # directions are bounded to one clk period. The bounds count clock latency: the ports are timed
  # against the registers' mean arrival, so a bound without it would charge the tree's insertion
  # delay to the wire.
  port_budget $at_clk 0 $clk_scan_inputs $clk_scan_outputs
  port_budget $at_pclk 0 {scan_in[32]} {scan_out[32]}
  set_max_delay -from [get_ports {scan_in[*]}] $clk_period
  set_max_delay -to [get_ports {scan_out[*]}] $clk_period
} else {
  port_budget $at_clk 4000 [concat $clk_inputs $clk_scan_inputs rst_n] [concat $clk_outputs $clk_scan_outputs]
  port_budget $at_pclk 4000 [concat $apb_inputs {scan_in[32]} presetn] [concat $apb_outputs {scan_out[32]}]
}
