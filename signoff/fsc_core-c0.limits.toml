# Chiffchaff-FSC shader core (hardened partition), grade C0 at 1.1 GHz, limits from the specification
kind = "block"
kit = "asap7"
cells = 26000

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0

[power]
# SRAM power scaled with the clock from the 1.0 GHz figures
macro_mw = { fakeregfile_128x64 = 1.65, fakeram_256x128 = 2.75, fakeregfile_64x64 = 0.88 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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
