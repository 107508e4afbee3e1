include = "signoff/fsc_core-d0.limits.toml"
design = "$design"

# D0 is P0's function on a base with spare cells and a metal revision field, laid out
# anew for 1.0 GHz in A0's outline
[vars]
design = "eco/d0/fsc_core.json"
results = "build/fsc_core_d0"
stage = "6_final"

[files]
synth = "$results/synth.v"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

# modes, with the grade's clock period in ps
[[mode]]
name = "func"
sdc = ["constraints/fsc_core.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/fsc_core.sdc"]
vars = { CLK_PERIOD = "1000" }

# port budgets, half the cycle on each side of the core edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the core keeps A0's pins and outline, so that the top's floorplan stands
[frozen]
start = "build/fsc_core/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "D0 is footprint-compatible with A0: the same die, core, pins and pin order"

# utilisation in A0's outline
[[goal]]
figure = "utilisation_pct"
min = 46.0
max = 50.0

# SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after global placement"

# structure
[[allow]]
what = "unread_input"
names = ["texret_data[5]", "texret_data[6]", "texret_data[7]"]
reason = "the core number of the texture tag has been decoded by the spine, so the core reads only the request slot and the texel"

[[allow]]
what = "unread_input"
names = ["ctl_status_clr[3]", "ctl_status_clr[4]", "ctl_status_clr[5]", "ctl_status_clr[6]", "ctl_status_clr[7]", "ctl_status_clr[8]", "ctl_status_clr[9]", "ctl_status_clr[10]", "ctl_status_clr[11]", "ctl_status_clr[12]", "ctl_status_clr[13]", "ctl_status_clr[14]"]
reason = "clear pulses on the live fields resident and tex_pending have no effect"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the core's reset arrives synchronous from the spine, so the core has no reset synchronizer for test_mode to hold released"

# the shortest reset from a random start, and the first fragment after it
[[extra_bench]]
top = "fsc_core_reset_tb"
files = ["eco/d0/fsc_core_reset_tb.sv"]
plusargs = ["+reset_cycles=8"]
