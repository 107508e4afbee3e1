# Chiffchaff-FSC cluster top, revision D1 (metal-only change of D0, 1.0 GHz), limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0

# power is judged on the bench's sustained workload, in functional mode at the typical corner, as for P0
[power]
mode = "func"
corner = "TT"
workload = "test=workload"

# clocks: core clock and APB clock in functional mode, both shifted at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# south-edge interfaces, functional mode
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "texreq_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "texret_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "color_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pload_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, at the tester's 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_issue_permille"
min = 1000

# outline at RTL freeze: two columns of four core outlines, the spine, three channels and the south strip
[[goal]]
figure = "die_area_um2"
max = 165600

# power at TT on the sustained workload, eight cores and the top's own cells: 15% below B0's 440.35 mW
[[goal]]
figure = "power_mw"
max = 374.0

# the top's own cells, without the cores: recorded (B0 has 6.91 mW)
[[goal]]
figure = "own_cell_power_mw"
value = "power_mw - macro_power_mw"

# the whole workload is measured (B0's top bench runs about 6,250 cycles, 1.0 ns each), not a window of it
[[goal]]
figure = "workload_ns"
min = 6000
