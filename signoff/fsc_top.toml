include = "signoff/fsc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fsc_top/synth.v"
def = "build/fsc_top/6_final.def"
gds = "build/fsc_top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fsc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_top.sdc"]

# hardened cores and their SRAMs
[[macro]]
name = "fsc_core"
lef = "build/fsc_core/fsc_core.lef"
gds = "build/fsc_core/6_final.gds"
lib = { slow = "build/fsc_core/fsc_core_slow.lib", typical = "build/fsc_core/fsc_core_typical.lib", fast = "build/fsc_core/fsc_core_fast.lib" }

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
reason = "the spine and strip flops are swapped for scan flops after the floorplan and stitched into the 33 chains after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets released, and the synchronizer flops shift through plain scan muxes"
