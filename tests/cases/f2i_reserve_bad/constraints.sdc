create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
