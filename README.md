# Chiffchaff-FSC

Chiffchaff-FSC is the fragment shader cluster of an automotive display GPU: eight barrel-issue shader
cores beside a north-south spine, in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Each core
runs 32 fragment threads and pairs every FP16 vec4 operation with a scalar operation. The core
(`fsc_core`, six SRAMs) is hardened once and placed eight times in the top (`fsc_top`), which holds
dispatch, texture arbitration and return, color merge, program load and the APB registers.

<img src="doc/images/fsc_top.png" alt="fsc_top layout" width="180"> <img src="doc/images/fsc_core.png" alt="fsc_core layout" width="180">

The specification is [doc/plan.rst](doc/plan.rst), the ports, instruction word and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the integration notes in [doc/integration.rst](doc/integration.rst).

**Status: both levels signed off (SIGNOFF PASS).** The RTL is frozen at `f2dbf94` (A0). Both levels are built from this
repository to GDS and judged by whole sign-off runs on the design of `cd2fbc4`: core-signoff-5 (`fsc_core`, at `cd2fbc4`) and
top-signoff-5 (`fsc_top`, at `eb76ed9`, which changes only run records). Figures below come from those runs unless the table names another.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup uncertainty 30 ps | worst setup slack: core +56.1 ps, top +28.6 ps; TNS 0 in every mode and corner | core-signoff-5, top-signoff-5 |
| hold, every corner | uncertainty 8 ps | worst hold slack: core +8.8 ps, top +8.2 ps (FF) | core-signoff-5, top-signoff-5 |
| flat timing across the hierarchy | met at both corners | met in func and shift at SS and FF, with each core's extracted parasitics | top-flow-3 |
| spine-to-core clock skew | at most 30 ps, both corners | at most 17.7 ps | top-flow-3 |
| throughput | one instruction a cycle per core, four ready threads per bank | `issue_permille` 1000 | bench `test=workload`, core-signoff-5, top-signoff-5 |
| pick to last register write | at most 14 cycles | 13 (assertion in every bench run) | core-signoff-5 |
| cells per core | about 26,000 (THREADS 24 to 40) | 26,028 logic cells at THREADS = 32; 30,448 placed with the tree and repair cells | core-signoff-5 |
| cells of the top | about 12,000 | 24,815 logic cells (the lock plans 24,000); 233,039 over both levels | top-signoff-5 |
| core utilisation | 48%, cells, taps and macros over the core | 47.98% | core-signoff-5 |
| core outline | near square | 127.224 x 127.440 um core, 129.384 x 129.600 um die (derived in the specification, Final outlines) | core-signoff-5 |
| die | two columns of four, channels at most 12 um, spine 30 to 40 um | 294.84 x 561.60 um, channels 10.8 um, spine 36.07 um, south strip 10.8 um | top-signoff-5 |
| routing layers | core M1 to M5, top to M7 | as specified | core-signoff-5, top-signoff-5 |
| global-route overflow | none | 0 at both levels | core-flow-5, top-flow-3 |
| SLVT share | at most 35% of cells | core 2.8% (routed), top 1.0% (synthesis) | core-flow-5, top-flow-3 |
| static IR drop | 3% per rail: 1% core, 2% top | core 0.73%, top 1.02% | core-signoff-5, top-signoff-5 |
| F2I final-stage reserve (revision B0) | at least 250 ps at SS | 544.3 ps; all 27 kept registers present | `make f2i-reserve` on core-flow-5 |
| scan | 4 chains per core, 33 at the top | core chains of 1,774 and 1,775 flops, top 32 clk chains and one pclk chain of 113, all shift clean | `make checks` on core-flow-5 and top-flow-3 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers and 0 router markers at both levels; lvs passes | core-signoff-5, top-signoff-5 |
| coverage | 90% of lines and branches | core 99.2% / 98.4%, top 99.5% / 99.1% | core-signoff-5, top-signoff-5 |
| power | | core 54.1 mW at TT on the workload; top 440.5 mW, nearly all in the cores (estimates: typical-only SRAM views) | core-signoff-5, top-signoff-5 |

Figures come from the runs named in the table, recorded in [runs/runs.csv](runs/runs.csv) with a
record of each run in `runs/`. SRAM timing and power rest on the kit's typical-only SRAM views, so
those figures are estimates.

## Closed and open

Closed:
- specification, interface, review table (DR-01 to DR-17) and integration notes (`doc/`);
- reference model, RTL of both levels at full size, frozen at `f2dbf94`; benches of both levels (12 top runs, 8 core runs), arithmetic unit benches and model tests;
- constraints of both modes, synthesis, floorplan, grid, placement with scan, clock tree, routing and GDS of both levels, and the hand-off views of both (`make handoff`), which a clean clone rebuilds byte for byte in about 7 minutes (handoff-1);
- whole sign-off of both levels: SIGNOFF PASS for `fsc_core` (core-signoff-5) and `fsc_top` (top-signoff-5), and CI (`.ci/run`) from a clean clone at `d6c0464`: 24 passed, 0 failed;
- the project's own checks: scan shift through every chain, four-state outputs after reset, F2I reserve and the kept B0 registers, floorplan and scan targets, SLVT share, flat timing with the spine-to-core skew.

Open:
- two mutants of the core survive its benches, and no test within the interface reaches them: a
  stuck pop in the program-load link receiver acts only on a third beat that the link never grants,
  and an inverted reset value of the scalar write's component bit changes a write mask only while
  that write is disabled (runs/mutants-1.rst); the check passes with 28 of 30;
- the bench does not measure that `busy` falls exactly eight cycles after the last color;
- revision B0 (the two functional changes on the routed A0 databases) is not started.

Known limits of the checks:
- CI routes only the core; the top's layout, scan shift and flat timing run in `make signoff`.
- The four-state check cannot see data registers behind clock gates whose enables stay idle; their
  reset behaviour rests on the benches and the random-start netlist runs of gate simulation.
- `texreq_ready` and `color_ready` at the south pins drive the output registers' load enables
  directly, and `color_ready` also feeds the strip's fragment count, the top's worst setup path
  (+28.6 ps at SS).

## Building

Tools needed on the machine: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants of both levels, unit benches and model tests, the core through placement and routing, equivalence, early sign-off of both levels, the project's own checks and their failing cases; ends with `N passed, N failed` |
| `make core-place`, `make core-final`, `make core-gds` | the core to global placement, to the routed database, to GDS |
| `make top-place`, `make top-final`, `make top-gds` | the top likewise, on the core's routed views |
| `make core-signoff`, `make top-signoff` | the `signoff` command on each level |
| `make checks` | the project's own checks: scan shift through every chain, four-state outputs after reset, the F2I reserve |
| `make top-flat` | flat timing of both levels at both corners, with the spine-to-core skew of every link |
| `make core-views`, `make top-views`, `make handoff` | abstracts and timing views of each level, and the hand-off set of both in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command and the project's own checks |

Build results go to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (clock gate and synchronizer wrappers), `arith` (FP16 lanes, scalar unit), `core`, `top` |
| `sim/macros/` | simulation models of the three kit SRAMs |
| `model/` | bit-exact Python reference model and instruction assembler |
| `tb/` | self-checking benches of `fsc_top` and `fsc_core`, scan and four-state benches |
| `tests/` | model tests, arithmetic unit benches, generated cases with their generator, failing cases of each own check |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages (floorplan, grid, placement with scan, clock tree, routing, final), flat timing |
| `tools/` | synthesis script, tool calls, equivalence job, tool versions |
| `signoff/` | sign-off configuration of each level, locked limits, pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, scan shift, four-state, F2I reserve) |
| `runs/` | run table and run records |
