# Chiffchaff-FSC shader core (hardened partition), grade P0 (low power at 1.0 GHz), limits from the specification
kind = "block"
kit = "asap7"
cells = 26000

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0

[power]
# power is judged on the bench's sustained workload, in functional mode at the typical corner, as for B0
mode = "func"
corner = "TT"
workload = "test=workload"
macro_mw = { fakeregfile_128x64 = 1.5, fakeram_256x128 = 2.5, fakeregfile_64x64 = 0.8 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: cells, taps and macros at 48% of the core, and a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 16800

# power at TT on the sustained workload: B0 has 54.18 mW; 45.8 mW keeps the top within its goal
[[goal]]
figure = "power_mw"
max = 45.8

# the cells alone, without the SRAMs: 10% below B0's, about 14.4 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0

# the whole workload is measured (about 3,676 ns at 1.0 GHz), not a window of it
[[goal]]
figure = "workload_ns"
min = 3600
