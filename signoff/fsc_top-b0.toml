include = "signoff/fsc_top.limits.toml"
design = "eco/b0/design.json"
patience = 3

# B0 keeps A0's netlist, placement and wiring, copied into its own folder, with the B0 core's views
[vars]
results = "build/fsc_top_b0"
stage = "6_final"
core = "build/fsc_core_b0"

[files]
synth = "$results/synth.v"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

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
lef = "$core/fsc_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/fsc_core_slow.lib", typical = "$core/fsc_core_typical.lib", fast = "$core/fsc_core_fast.lib" }
report = "build/signoff/fsc_core-b0/report.json"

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
reason = "either reset may be asserted at any time; each is sampled, assertion like release, by a two-flop synchronizer in its own domain, and only the first flop of that synchronizer sees the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "the APB request is held until its acknowledge returns and enters the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_target.acknowledge"]
reason = "the acknowledge is held until the request falls and returns to the pclk domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_write_q", "u_apb_slave.held_address_q", "u_apb_slave.held_write_data_q"]
reason = "write flag, address and data are loaded on the pclk edge that raises the request and held until the next access starts, after the acknowledge has fallen; the clk side takes them only in the cycle that serves its synchronized request, at least one clk period after the first synchronizer flop sees the request, and every path from pclk to clk is bounded to one clk period"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.response_data", "u_apb_target.response_error"]
reason = "the response is loaded with the acknowledge and held until the next request, and the pclk side takes it only when its synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs carry data only while shifting; in func scan_en is 0, so every scan flop takes its functional input"

# structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned and the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 23 (STEER is the widest), so the top byte of the write data is never stored"

# nothing of the top changes in B0
# The top's DEF is A0's byte for byte, which the check does not compare with itself, so the start is
# A0's final netlist.
[frozen]
start = "build/fsc_top/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "B0 changes only the cores' logic; the top keeps A0's netlist, placement and wiring"
