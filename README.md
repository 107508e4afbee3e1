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

**Status: not signed off.** The core gave SIGNOFF PASS in a whole run from a clean clone at `bc434dd`
(29 checks). The top is routed to GDS; its whole run at `ea1d2c6` passed every design check but gate
simulation (a core assertion judges the random start state before reset) and the static drop (3.57%
against 2%), which the new top grid brings to 0.93% on VDD and 0.87% on VSS in an `--only ir` run at
`b978d6b`. The top's gate simulation and its record row stay in `signoff/pending`. The RTL is not
frozen yet. Other figures below come from commit `762ea3a` for the core (run core-signoff-3) and
`7aa4b6f` for the top (runs top-flow-1 and top-signoff-1), on RTL unchanged since `5bed524`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup uncertainty 30 ps | core setup slack +28.7 ps, TNS 0; top +303.8 ps (cores by their views) | core-signoff-3, top-flow-1 |
| hold, fast corner | uncertainty 8 ps | core +7.9 ps; top +16.1 ps | core-signoff-3, top-flow-1 |
| throughput | one instruction a cycle per core, four ready threads per bank | `issue_permille` 1000 | bench `test=workload`, CI at `bc434dd` |
| pick to last register write | at most 14 cycles | 13 (assertion in every bench run) | CI at `bc434dd` |
| cells per core | about 26,000 (THREADS 24 to 40) | 25,951 at THREADS = 32; 30,797 placed, with the clock tree and repair cells | core-signoff-3 |
| cells of the top | about 12,000 | 25,023 after synthesis (the lock plans 24,000) | top-flow-1 |
| core utilisation | 48%, cells, taps and macros over the core | 48.15% | core-signoff-3 |
| core outline | near square | 127.17 um square core, 129.33 um die | core-flow-4 |
| die | two columns of four, channels at most 12 um, spine 30 to 40 um | 294.8 x 561.3 um, channels 11.07 um, spine 36.1 um, south strip 10.8 um | top-flow-1 |
| routing layers | core M1 to M5, top to M7 | core: 0 nets above M5 | core-signoff-3 |
| SLVT share | at most 35% of cells | core 2.5% after placement | CI at `bc434dd` |
| static IR drop | 3% per rail: 1% core, 2% top | core 0.69% (VDD); top VSS 8.63%, VDD 0.46% before the grid fixes | core-signoff-3, top-signoff-1 |
| spine-to-core clock skew | at most 30 ps, both corners | at most 25.2 ps | top-flow-1 |
| F2I final-stage reserve (revision B0) | at least 250 ps at SS | 603 ps | CI at `bc434dd` |
| scan | 4 chains per core, 33 at the top | core chains of 1,772 and 1,773 flops shift clean; top 32 clk chains and one pclk chain shift clean | CI at `bc434dd`; scan-shift-top on top-flow-1 |
| DRC, LVS | no class beyond a stock block's | core: 0 router markers, drc and lvs pass | core-signoff-3, core-signoff-gds |
| power | | core 54.2 mW at TT on the workload (estimate: typical-only SRAM views) | core-signoff-3 |

Figures come from the runs named in the table, recorded in [runs/runs.csv](runs/runs.csv) with a
record of each run in `runs/`. SRAM timing and power rest on the kit's typical-only SRAM views, so
those figures are estimates.

## Closed and open

Closed:
- specification, interface, review table and integration notes (`doc/`);
- reference model, RTL of both levels at full size, benches of both levels (11 top runs, 8 core runs) with mutants and coverage passing in the sign-off command;
- constraints of both modes, synthesis, floorplan, grid, placement with scan, clock tree, routing and GDS of both levels;
- the core's whole sign-off: every check passes (core-signoff-3);
- the project's own checks: scan shift through every chain, four-state outputs after reset, F2I reserve and kept B0 registers, floorplan and scan targets, SLVT share, flat timing with the spine-to-core skew.

Open (each in `signoff/pending` with its figure where it is a miss):
- the top's whole sign-off: gate simulation fails on a core assertion that judges the random start
  state before reset, and the top has no record row yet (both in `signoff/pending`);
- RTL freeze, the outlines' final derivation in the specification, and the B0 revisions;
- the hand-off views of the top (the core's LEF and three Liberty views are built by `make core-views`).

## Building

Tools needed on the machine: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, mutants, the core through placement and routing, equivalence, early sign-off of both levels, the project's own checks and their failing cases; ends with `N passed, N failed` |
| `make core-place`, `make core-final`, `make core-gds` | the core to global placement, to the routed database, to GDS |
| `make top-place`, `make top-final`, `make top-gds` | the top likewise, on the core's routed views |
| `make core-signoff`, `make top-signoff` | the `signoff` command on each level |
| `make checks` | the project's own checks: scan shift through every chain, four-state outputs after reset, the F2I reserve, flat timing |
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
