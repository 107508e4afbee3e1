# Chiffchaff-FSC

Chiffchaff-FSC is the fragment shader cluster of an automotive display GPU: eight barrel-issue shader
cores beside a north-south spine, in ASAP7 at the slow corner (SS, 0.63 V, 100 C): revisions A0 and B0
at 1.0 GHz, grade C0, B0's function at 1.1 GHz, grade P0, B0's function at 1.0 GHz with clock
gates on its SRAMs and idle registers, and revisions D0 and D1: D0 is P0's function on a production
base with spare cells and a metal-programmable revision field, D1 is D0 changed by metal alone, all
in the same outline. Each core
runs 32 fragment threads and pairs every FP16 vec4 operation with a scalar operation. The core
(`fsc_core`, six SRAMs) is hardened once and placed eight times in the top (`fsc_top`), which holds
dispatch, texture arbitration and return, color merge, program load and the APB registers.

<img src="doc/images/fsc_top.png" alt="fsc_top layout" width="180">

The specification is [doc/plan.rst](doc/plan.rst), the ports, instruction word and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the integration notes in [doc/integration.rst](doc/integration.rst).

**Revisions D0 and D1, not yet released.** D0 and D1 pass sign-off at both levels in the working
build of `cf9cfbd` (runs core-d0-3, top-d0-4, core-d1-2 and top-d1-2), with P0's power goals: the
D0 core takes 37.45 mW, its cells 12.947 mW (at most 13.0), and the top 306.40 mW (at most 374).
D1 is D0's routed core and top changed in metal and vias alone, with every cell of D0 in its place
and D0's base layers frozen; it sets status bit 15 on an F2I that clips a finite input, adds the
sticky return overrun in `CLUSTER[3]`, and reads 0x01 in `ID[15:8]`. In D0 and D1, `disp_ready` and
`pload_ready` are low from the third rising edge of `clk` after `rst_n` falls, the first at which
the south strip is in reset, so no beat is taken into a strip in reset (runs/reset-ready-1.rst); D0's
top was laid out again with that change (d0-flow-2) and D1's metal change made again on it
(d1-flow-2). The same build rebuilt the hand-off sets of A0, B0, C0 and P0 and found them equal to
releases 1.0, 1.1 and 1.2 (handoff-8). Release 1.3 has not been run, and six items stand on the
pending list: the cells' aim of 12.8 mW, the spine-to-core skew of D0's top (40.0 ps against 30),
D1's flat setup (8.5 ps short inside the cores), P0's reset mutant, the layers of D1's revision
change, and one figure of the stand-alone top constraints of D0 and D1 (6.27 and 5.76 ps from the
sign-off's, against a tolerance of 5 ps).

**A0, B0, C0 and P0 at reset.** As released, their `disp_ready` and `pload_ready` can still be high at
the third rising edge of `clk` after `rst_n` falls, where the south strip is already in reset, and a
beat taken there is lost. They stay as released; the integration notes (Resets) give the edges.

**Release 1.2, at `007ee90`.** Grade P0 passes sign-off at both levels with its power goals: at TT
on the workload the core takes 37.5 mW against B0's 54.2 mW (at most 45.8), its cells 12.97 mW
against 14.33 (at most 13.0), and the top 306.8 mW against 440.35 (at most 374). The SRAM part of
these figures rests on the placeholder SRAM views, which charge every edge of an SRAM clock pin, so
the totals are estimates. The cells' figure is not. One `make signoff-p0 RELEASE=1` from a clean
clone of `007ee90` (run release-3) built the hand-off sets of A0, B0, C0 and P0 from their sources,
found every A0 and B0 hand-off file byte-identical to release 1.0's and every C0 file to release
1.1's, gave SIGNOFF PASS with the release bars for `fsc_core-p0` and `fsc_top-p0`, and passed every
one of the project's own checks on P0 and every failing case, with nothing on the pending list then.
P0's checksums are kept in `signoff/release-1.2.sha256`.

**Release 1.1, at `f3647ed`.** Grade C0 passes sign-off at both levels at 0.909 ns. One
`make signoff-c0 RELEASE=1` from a clean clone of `f3647ed` (run release-2) built the hand-off sets of
A0, B0 and C0 from their sources, found every A0 and B0 hand-off file byte-identical to release 1.0's,
gave SIGNOFF PASS with the release bars for `fsc_core-c0` and `fsc_top-c0`, and passed every one of
the project's own checks on C0 and every failing case. Nothing stands on the pending list.

**Release 1.0, at `1c47e4c`.** Revisions A0 and B0 pass sign-off at both levels. One
`make signoff RELEASE=1` from a clean clone of `1c47e4c` (run release-1) rebuilt A0 from its sources,
made B0 by its ECO on A0's routed core, built the hand-off sets of both, gave SIGNOFF PASS with the
release bars for `fsc_core`, `fsc_top`, `fsc_core-b0` and `fsc_top-b0`, and passed every one of the
project's own checks on both revisions. A0's RTL is frozen at `f2dbf94`, C0's RTL is B0's, and P0's is B0's with the three patches in
`eco/p0/`.
The A0 and B0 figures below come from release-1 at `1c47e4c`, the C0 figures from release-2 at
`f3647ed` and the P0 figures from release-3 at `007ee90`, unless a row names another run. The flow
changes after release 1.0 (a shared procedure
for the route stage's fill and checks, the clock period and core outline as variables, paths sorted
by slack in the flow's reports, the top's chain ends and its repair releasing `test_mode`) rebuilt
A0's and B0's hand-off sets byte for byte (runs handoff-2, handoff-3 and release-2). The one change
after release 1.1 (`83196cc`, one script that the layout pictures share for reading the layout)
touches no hand-off file, and every picture redraws pixel for pixel. The changes that P0 shares
with the released grades (one set of make rules for C0 and P0, and the core's clock tree stage
learning SRAMs behind gates) rebuilt A0's, B0's and C0's hand-off sets byte for byte (runs
handoff-5, handoff-6 and release-3).

## Targets and results

| target | specification | A0 | B0 | C0 | P0 | D0 | D1 | runs |
|---|---|---|---|---|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz (C0: 1.1 GHz), setup uncertainty 30 ps | worst setup slack: core +56.1 ps, top +28.6 ps; no failing end in any mode or corner | worst setup slack: core +56.1 ps, top +28.6 ps; no failing end in any mode or corner | worst setup slack at 0.909 ns: core +33.3 ps, top +17.3 ps; no failing end in any mode or corner | worst setup slack: core +49.1 ps, top +10.9 ps; no failing end in any mode or corner | worst setup slack: core +26.1 ps, top +25.8 ps; no failing end in any mode or corner | worst setup slack: core +26.8 ps, top +26.0 ps; no failing end in any mode or corner | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| hold, every corner | uncertainty 8 ps | worst hold slack: core +8.8 ps, top +8.2 ps (FF) | worst hold slack: core +8.7 ps, top +8.2 ps (FF) | worst hold slack: core +8.2 ps, top +8.0 ps (FF) | worst hold slack: core +10.0 ps, top +10.2 ps (FF) | worst hold slack: core +7.3 ps, top +6.5 ps (FF) | worst hold slack: core +7.2 ps, top +6.5 ps (FF) | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| flat timing across the hierarchy | met at both corners | met in func and shift at SS and FF | met in func and shift at SS and FF | met in func and shift at SS and FF | met in func and shift at SS and FF | func met at SS and FF (setup +4.6 ps at SS, hold +8.1 ps at FF, d0-checks-2); shift not run, since the skew miss stops the check first | func misses setup by 8.5 ps at SS on six ends inside the cores (pending), hold met (d1-checks-2); shift not run, since the miss stops the check first | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| spine-to-core clock skew | at most 30 ps, both corners | at most 17.7 ps | at most 17.6 ps | at most 21.6 ps | at most 17.7 ps | 40.0 ps at SS, over the limit at all eight cores (pending, d0-checks-2) | 40.0 ps at SS, as D0 (pending, d1-checks-2) | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| throughput | one instruction a cycle per core, four ready threads per bank | `issue_permille` 1000 | `issue_permille` 1000 | `issue_permille` 1000 | `issue_permille` 1000 | `issue_permille` 1000 | `issue_permille` 1000 | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| pick to last register write | at most 14 cycles | 13 (assertion in every bench run) | 13 | 13 | 13 | 13 | 13 | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| cells per core | about 26,000 (THREADS 24 to 40); the size check allows 1.5 times 26,000, 39,000 cells | 26,028 logic cells at THREADS = 32; 30,448 placed | 26,147 logic cells; 30,581 placed (135 added and 2 removed by the ECO) | 26,170 logic cells; 31,010 placed | 26,158 logic cells; 30,841 placed | 26,086 logic cells; 32,014 placed, 494 of them spare | the same cells; 2 spares used | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1; size-1 for the size check of all six core configurations, each within 39,000 |
| cells of the top | about 12,000 (derived again in the specification, Size of the top) | 24,815 logic cells; 233,039 over both levels | the same top; 233,991 over both levels | 24,492 logic cells; 233,852 over both levels | 24,713 logic cells; 233,977 over both levels | 24,856 logic cells, 195 of them spare; 37,908 placed; 233,544 over both levels | the same placed cells; 6 spares used | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| core utilisation | 48% (C0: at most 50%), cells, taps and macros over the core | 47.98% | 48.06% | 48.23% | 48.17% | 48.76% | 48.76% | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| outline | core die at most 16,800 um², top die at most 165,600 um² (C0: A0's) | core 129.384 x 129.600 um (16,768 um²); top 294.84 x 561.60 um (165,582 um²), channels and strip 10.8 um, spine 36.07 um | unchanged (frozen) | A0's: pins, pin order and outline frozen against A0 (frozen passes), abstracts byte-identical to A0's | A0's: pins, pin order and outline frozen against A0 (frozen passes) | A0's: pins, pin order and outline frozen against A0 (frozen passes) | D0's: pins, pin order, outline and base layers frozen against D0 (frozen passes) | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| routing layers | core M1 to M5, top to M7 | as specified | as specified | as specified | as specified | as specified | as specified | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| global-route overflow | none | 0 at both levels | not counted: the ECO's incremental global route reports no overflow; its detailed route ends with 0 markers | 0 at both levels | 0 at both levels | 0 at both levels | not counted: the metal change routes only the changed nets; 0 router markers | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| SLVT share | at most 35% of cells | core 2.8% (routed), top 1.0% (synthesis), 1.7% (routed) | core 2.8% (routed) | core 3.2%, top 1.5% (routed) | core 3.0%, top 1.9% (routed) | core 1.5%, top 0.6% (routed) | core 1.5%, top 0.6% (routed) | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| static IR drop | 3% per rail: 1% core, 2% top | core 0.73%, top 1.02% | core 0.73%, top 1.02% | core 0.88%, top 1.12% | core 0.62%, top 0.71% | core 0.54%, top 0.71% | core 0.54%, top 0.71% | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| F2I final stage | A0: at least 250 ps of setup reserve at SS; B0 and C0: positive | 544.3 ps; all 27 kept registers present | 156.4 ps after the rounding | 185.4 ps with the rounding | 259.1 ps with the rounding | 257.1 ps with the rounding | 257.1 ps with the rounding | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| ECO size | at most 300 cells added or moved per core; SRAMs, pins, clock tree unchanged | | 135 cells added, 2 removed, none moved or resized; SRAMs, pins, outline, placement and clock tree unchanged but the listed cells (frozen passes) | not an ECO | not an ECO | not an ECO | metal only: no cell added, removed, moved or resized; 2 spare cells in each core and 6 at the top joined, 18 nets changed | release-1; rounds in core-eco-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| scan | 4 chains per core, 33 at the top | core chains of 1,774 and 1,775 flops, top 32 clk chains and one pclk chain of 113, all shift clean | one core chain one flop longer (7,100 flops), all shift clean at both levels | core chains of 1,775 flops, top 32 clk chains of 2,086 or 2,087 flops ending in the strip and one pclk chain of 113, all shift clean | core chains of 1,776 and 1,777 flops, top 32 clk chains of 2,087 to 2,089 flops and one pclk chain of 113, all shift clean | core 4 chains (7,148 flops), top 33 chains (67,293 flops with the cores), the clk chains ending in the strip, all shift clean | D0's chains in their order and length, all shift clean | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers and 0 router markers at both levels; LVS passes | 0 judged markers and 0 router markers at both levels; LVS passes | 0 judged markers and 0 router markers at both levels; LVS passes | 0 judged markers and 0 router markers at both levels; LVS passes | 0 judged markers and 0 router markers at both levels; LVS passes | 0 judged markers and 0 router markers at both levels; LVS passes | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| coverage | 90% of lines and branches | core 99.4% / 98.6%, top 99.5% / 99.1% | core 99.4% / 98.6%, top 99.5% / 99.1% | core 99.4% / 98.6%, top 99.5% / 99.1% | core 99.4% / 98.6%, top 99.5% / 99.1% | core 99.4% / 98.6%, top 99.5% / 99.1% | core 99.4% / 98.6%, top 99.5% / 99.1% | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| mutants | 85% of 30, 70% of 20 in control | core 28 of 30 (20 of 20), top 30 of 30 (20 of 20) | core 28 of 30 (20 of 20), top 30 of 30 (20 of 20) | core 28 of 30 (20 of 20), top 30 of 30 (20 of 20) | core 28 of 30 (19 of 20), top 30 of 30 (20 of 20) | core 28 of 30 (19 of 20), top 30 of 30 (20 of 20) | core 28 of 30 (19 of 20), top 30 of 30 (20 of 20) | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |
| power | P0: core at most 45.8 mW and its cells at most 13.0 mW, top at most 374 mW, at TT on the workload | core 54.1 mW at TT on the workload; top 440.5 mW, nearly all in the cores (estimates: typical-only SRAM views) | core 54.2 mW, top 440.35 mW (estimates, as for A0) | core 59.5 mW, top 483.1 mW at TT on the workload at 1.1 GHz (estimates, with SRAM power scaled with the clock) | core 37.5 mW (goal at most 45.8), its cells 12.97 mW (goal at most 13.0); top 306.8 mW (goal at most 374), its own cells 7.0 mW; at TT on the workload (estimates but for the cells: placeholder SRAM views) | core 37.45 mW (goal at most 45.8), its cells 12.947 mW (goal at most 13.0, aim 12.8 missed); top 306.40 mW (goal at most 374), its own cells 6.80 mW; at TT on the workload (estimates but for the cells: placeholder SRAM views) | core 37.45 mW, its cells 12.949 mW; top 306.42 mW (goal at most 374), its own cells 6.80 mW | release-1; release-2 for C0; release-3 for P0; core-d0-3, top-d0-4, core-d1-2 and top-d1-2 for D0 and D1 |

Figures come from the runs named in the table, recorded in [runs/runs.csv](runs/runs.csv) with a
record of each run in `runs/`. SRAM timing and power rest on the kit's typical-only SRAM views, so
those figures are estimates.

## Closed and open

Closed:
- specification, interface, review table (DR-01 to DR-17) and integration notes (`doc/`), with the
  B0 behaviour settled before its patch was written;
- reference model, RTL of both levels at full size, frozen at `f2dbf94`; benches of both levels
  (12 top runs, 8 core runs), arithmetic unit benches and model tests;
- constraints of both modes, synthesis, floorplan, grid, placement with scan, clock tree, routing
  and GDS of both levels, and the hand-off sets (`make handoff`): GDS, abstract, three timing views,
  netlist, parasitics extracted as the sign-off extracts them, and stand-alone constraints of each
  mode, checked against the sign-off's slacks (`make handoff-sdc`);
- revision B0: the RTL, model and bench patches in `eco/b0/`, the ECO on A0's routed core
  (`flow/eco/`, runs/core-eco-1.rst), the B0 top, and B0's own checks, its hand-off constraints
  included;
- A0 and B0 signed off at both levels by one `make signoff RELEASE=1` from a clean clone
  (release-1), with the release bars on all four configurations, every hand-off file byte-identical
  to the working build's, on which signoff-a0-1, core-b0-6 and top-b0-3 had passed;
- grade C0 at 1.1 GHz: specification and interface sections, review rows DR-18 to DR-22, the
  clock-ratio bench patch in `eco/c0/` (c0-bench-1), its layouts in A0's outline with the top's
  scan chains ending in the strip (c0-flow-1, c0-flow-2), whole sign-off runs core-c0-2 and
  top-c0-2, its own checks (c0-checks-1), its hand-off set and integration notes, and release 1.1
  by one `make signoff-c0 RELEASE=1` from a clean clone (release-2), which also found A0's and B0's
  hand-off files equal to release 1.0's;
- grade P0 at 1.0 GHz with its power cut: specification section and review rows DR-23 to DR-27,
  B0's power split and port duties measured first (p0-measure-1), three RTL patches in `eco/p0/`
  (SRAM clock gates without reset term, link data gates, execute unit gates), B0's benches passing
  on P0's RTL (p0-bench-1), two layout rounds (p0-flow-1, and p0-flow-2 moving the SRAM gates up
  the clock tree), whole sign-off runs core-p0-2 and top-p0-1, own checks and the power figures of
  B0 and P0 (p0-checks-1), the hand-off set and integration notes, and release 1.2 by one
  `make signoff-p0 RELEASE=1` from a clean clone (release-3), which also found A0's, B0's and C0's
  hand-off files equal to releases 1.0 and 1.1;
- revisions D0 and D1: specification and interface sections, review rows DR-28 to DR-30, D0's six
  RTL patches in `eco/d0/` (finite-clip bit, return buffer full compare and overrun pulse, revision
  cells, the strip's ready select, hook cells, the ready pins in reset) and its bench patch, spare islands and revision cells in the layout
  (`flow/spares.tcl`), D0's layout rounds (d0-flow-1), D1's RTL, model and bench patches in
  `eco/d1/` with the register map bench, the metal-only change stage (`flow/metal_eco.tcl`,
  d1-flow-1), whole sign-off runs core-d0-2, top-d0-2, core-d1-1 and top-d1-1, and after the ready
  mend core-d0-3, top-d0-4, core-d1-2 and top-d1-2 (d0-flow-2, d1-flow-2), the spare, mask and
  net figures (`make d0-figures`, `make d1-figures`) with their failing cases, the power figures of
  D0 and D1, the hand-off sets of D0 and D1 and their integration notes; D0's top closes
  `color_ready` into the color entry's gates with +86.9 ps at SS on the layout of top-d0-4,
  against P0's +10.9 ps and the aim of +40 ps;
- the ready pins of D0 and D1 in reset: `disp_ready` and `pload_ready` are low from the third
  rising edge of `clk` after `rst_n` falls, with the top bench test `reset_ready` (after
  `reset_core`) that fails on D0's sources without the mend and passes with it (reset-ready-1);
- the core limits' cell count from the specification (`cells = 26000`, a size bar of 39,000):
  the size check passes in all six core configurations, with 26,028 to 26,170 cells (size-1);
- the documents on dispatch order between cores, reset sampling, the APB request fields' crossing
  reason, the APB wait states, zero sources before modifiers, flushing after rounding, unused
  register bits, a TEX beyond the window, a program write's issue slots, `pclk` stopping between
  accesses and the order of uniform sources;
- the flow's top figure reads about 12 ps kinder than the sign-off's at the port paths, because the
  port budgets' reference register is picked before the parasitics are read and the router's own
  extraction differs from the sign-off's (gap-1); rounds since are judged on the sign-off's figures;
- the grades share one set of make rules (`eco/grade.mk`), and the release comparison builds the
  hand-off set once; the failing cases of flat timing and of the release comparison are part of
  `make checks-bad`;
- CI (`.ci/run`) from a clean clone with an empty HOME: 27 passed, 0 failed at `1c47e4c` and at
  `5d61049`; 30 passed, 0 failed at `97f10c0`, `8cebc26` and `83196cc`, with the C0 lane; 33
  passed, 0 failed at `6b3e081`, at `bc0d107` (988 s) and at `59a805e` (917 s), with the P0 lane;
  40 passed, 0 failed at `0d89ed6` (about 20.5 min), with the D0 and D1 lanes and the register map
  bench; 40 passed, 0 failed at `346a070` (about 16 min), with `reset_ready` in the D0 and D1
  lanes.

Open:
- two mutants of the core survive its benches. A stuck pop in the program-load link receiver acts
  only on a transfer without a grant, which the interface forbids and the receiver's RTL asserts
  against, and an inverted reset value of the scalar write's component bit changes a write mask
  only while that write is disabled, so no port, register or memory word changes
  (runs/mutants-2.rst). The check passes with 28 of 30. C0's sources keep both (core-c0-2).
- C0 needs no RTL change of its own: the layout closed the strip's ready paths, at +17.3 ps, the
  thinnest margin of any release. The pin ready's cone was closed by the repair rebuilding the
  fragment count's subtraction (c0-flow-2), which the first layout had not done (c0-flow-1), so a
  later layout change may need the RTL fallback that the specification describes (Grade C0,
  Closure).
- release 1.3: the clean-checkout run of `make signoff-d0-d1 RELEASE=1` that would declare D0 and
  D1 released has not been run. The figures of D0 and D1 come from the working build.
- D0's top misses the spine-to-core skew limit: 40.0 ps at SS against 30 ps, at all eight cores
  on the top laid out with the ready mend (flat timing, d0-checks-2; 39.3 ps at six cores in
  d0-flow-1). The core view's clock tree paths put their middle 28 ps above the D0 core's
  port registers, so the top clocks the spine stages late; aiming at the port registers measured on
  the routed core gave 47.7 ps, because those registers spread by 26.4 ps. The next attempt is on
  the core's tree. D1 has the same tree.
- D0's cells take 12.947 mW against the aim of 12.8 mW; the goal of 13.0 mW is met. The router's
  power recovery and D0's own downsizing at two floors were tried (d0-trials, d0-flow-1). The clock
  tree and flops are out of reach of downsizing, and layouts of the same netlist differ by up to
  0.27 mW.
- P0's control mutant, `vector_valid_pipe_q` without its reset, survives in D0 and D1 (19 of 20).
  With the shortest legal reset of 8 cycles the pipe is flushed before any pin can show it; D0's
  reset bench (`eco/d0/fsc_core_reset_tb.sv`) catches it only through an RTL assertion from an
  all-ones start, which the mutant runs leave out.
- D1's flat timing misses setup by 8.5 ps at SS on six ends inside the cores, where D0 has +4.6 ps
  on the same path. The core's metal change joins the clip register to the flag 56 um away, and
  the router moved 118 other nets near the new wire, this path's among them (d1-flow-1; the same
  figure on the mended top, d1-checks-2). The core's own sign-off passes with +26.8 ps.
- D0's stand-alone constraints of the top give one figure 6.27 ps away from the sign-off's, against
  the project's tolerance of 5 ps: `rst_n` into its synchronizer in `shift` at SS (5178.90 against
  5172.63 ps, d0-checks-2; D1 +5.76 ps, d1-checks-2). The file names one register as the port delays' reference for every
  corner, 6.2 ps earlier at SS than the register that the sign-off takes there; the other 23
  figures agree within 5 ps. The constraint writer is shared with the released revisions.
- A0, B0, C0 and P0 keep their ready pins as released: `disp_ready` and `pload_ready` can take a
  beat at the third `clk` edge after `rst_n` falls, where the strip is in reset, and the beat is
  lost.
- D1's revision bit was routed again whole over M1 to M5 (d1-flow-2), where the specification
  joins it on one layer.
- P0's link data gates take their enables straight from the `disp_valid`, `texret_valid` and
  `pload_valid` inputs, the one place where a core input meets logic before a register. The paths
  are timed (+255 ps at TT, the core's worst there).
- In P0 the SRAM clocks of bank 3 and of the uniform SRAM arrive 30.5 and 39.9 ps after the
  registers' mean at SS, the others within 13.7 ps (p0-flow-2): the clock tree stage looks two
  levels up the tree for the gate's clock, and three levels steered the repair into a `scan_en`
  tree that broke its own fanout check.
- In C0 and P0 the core's four banks stand 0.048 um (one M4 pitch) lower than in A0. The floorplan
  snaps them to that pitch from the core height, which A0 computes and the grades are given, and
  the two differ in the last bit. The core's abstract is byte-identical to A0's in both grades, so
  the top and the SoC see no difference. A fix would move C0's released layout.
- The period selection is the same eight lines in both SDCs. Moving it into a shared file would
  change the input of every synthesis of A0, B0 and C0 and rebuild them from synthesis, so it is
  kept.

Known limits of the checks:
- CI routes only the core; the top's layout, scan shift and flat timing run in `make signoff`.
- The four-state check cannot see data registers behind clock gates whose enables stay idle; their
  reset behaviour rests on the benches and the random-start netlist runs of gate simulation.
- A timer that reads the kit's Liberty unchanged reports about 15 ps more `shift` hold slack in the
  core than the sign-off, because of a condition on the clock gate's arc (integration notes).
- `texreq_ready` and `color_ready` at the south pins drive the output registers' load enables
  directly, and `color_ready` also feeds the strip's fragment count, the top's worst setup path
  (+28.6 ps at SS in A0, +17.3 ps in C0), so their budgets are hard limits.
- C0, P0, D0 and D1 reuse A0's checks and scripts with the grade's settings. D0's reset bench runs only as an extra bench of D0's core sign-off, which counts it for coverage and mutants but not at a release.
- The top bench runs `pclk` at one phase to `clk` (ten `clk` periods in A0, B0 and P0, eleven in
  C0), so the APB crossing is simulated at one phase only. The bench is locked as released.
- The power figures' idle run starts from zeros in every register and SRAM word, so it counts no
  toggles from stale data, and covers 400 cycles after reset. Other windows were not run.
- CI runs the failing cases that need no routed layout (`make checks-bad-unrouted`). Flat timing's
  failing case reads A0's routed cluster and runs in `make checks-bad` and the release commands.
- The benches print BENCH PASS or BENCH FAIL and always end with `$finish`, so a failing run exits
  0: `make sim-core` and `make sim-top` go by the exit status and report a failing run as passing.
  The sign-off reads the last line and is not affected. The top bench's own reset checks start
  after 6 cycles of `rst_n` low; `reset_ready` covers the edges before.

## Building

Tools needed on the machine: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants of both levels, unit benches and model tests, the core through placement and routing, equivalence, early sign-off of both levels, the project's own checks and their failing cases, the B0 patches with the patched model's tests and the B0 core's bench, C0's sources with the benches of both levels at the C0 clock, P0's, D0's and D1's sources with the benches of both levels, and D1's register map bench; the failing cases are those that need no routed layout; ends with `N passed, N failed` |
| `make core-place`, `make core-final`, `make core-gds` | the core to global placement, to the routed database, to GDS |
| `make top-place`, `make top-final`, `make top-gds` | the top likewise, on the core's routed views |
| `make core-signoff`, `make top-signoff` | the `signoff` command on each level of A0 |
| `make checks`, `make checks-bad` | the project's own checks on A0: scan shift through every chain, four-state outputs after reset, the F2I reserve, the SLVT share of both routed netlists, the hand-off constraints against the sign-off's slacks; and each check on its failing case |
| `make top-flat` | flat timing of both levels at both corners, with the spine-to-core skew of every link |
| `make core-views`, `make top-views`, `make core-sdc`, `make top-sdc`, `make core-spef`, `make top-spef` | abstracts, timing views, stand-alone constraints and hand-off parasitics of each level |
| `make b0-src`, `make b0-eco`, `make b0-gds`, `make b0-views`, `make b0-top-gds`, `make b0-top-views` | revision B0: the patched sources, the ECO on A0's routed core, the B0 core's stream and views, and the B0 top |
| `make b0-checks`, `make b0-top-flat` | the project's own checks on B0 |
| `make c0-src`, `make c0-core-final`, `make c0-top-gds`, `make c0-top-views` and the other `c0-` targets | grade C0: B0's sources with C0's patches, then A0's rules in C0's folders with the settings of `eco/c0/settings.mk` |
| `make c0-signoff`, `make c0-checks`, `make c0-picture` | the `signoff` command on C0's two levels, C0's own checks, and C0's pictures |
| `make p0-src`, `make p0-core-final`, `make p0-top-gds` and the other `p0-` targets | grade P0 likewise, with `eco/p0/settings.mk` |
| `make p0-signoff`, `make p0-checks`, `make p0-picture` | the `signoff` command on P0's two levels, P0's own checks with its power figures, and P0's pictures |
| `make power-figures-b0`, `make power-figures-p0` | SRAM clock duty, flops behind clock gates and idle power of each grade's core |
| `make core-sram-latency` (and `p0-core-sram-latency`) | each SRAM clock pin's arrival against the registers' mean at SS |
| `make d0-src`, `make d0-core-final`, `make d0-top-gds` and the other `d0-` targets | revision D0 likewise, with `eco/d0/settings.mk`: P0's patches and D0's, spare islands, revision cells |
| `make d1-src`, `make d1-core-gds`, `make d1-top-gds` and the other `d1-` targets | revision D1: D0's sources with D1's patches, and the metal-only change of D0's routed core and top (`flow/metal_eco.tcl`, `eco/d1/core.tcl`, `eco/d1/top.tcl`) |
| `make d0-signoff`, `make d1-signoff`, `make d0-checks`, `make d1-checks`, `make d0-picture`, `make d1-picture` | the `signoff` command on each revision's two levels, its own checks with its power figures and spare figures, and its pictures |
| `make d0-figures`, `make d1-figures`, `make d1-register-map` | the spare inventory of each level, D0's and D1's GDS compared layer by layer, D1's changed nets, and D1's `CLUSTER[3]` at the register map's ports |
| `make handoff` | the hand-off sets of A0, B0, C0, P0, D0 and D1 in `build/handoff/A0/` to `D1/`, with their checksums |
| `make handoff-compare` | A0's and B0's checksums compared with release 1.0's (`signoff/release-1.0.sha256`), C0's with release 1.1's (`signoff/release-1.1.sha256`) and P0's with release 1.2's (`signoff/release-1.2.sha256`) |
| `make handoff-1.0` | `make handoff`, then `make handoff-compare` |
| `make signoff` | A0 and B0 of every level from a clean checkout to GDS and hand-off views, the `signoff` command on the four configurations and the project's own checks; `make signoff RELEASE=1` runs the four configurations with the release bars (`--release`) |
| `make signoff-c0` | the hand-off sets with the comparison against releases 1.0 and 1.1, the `signoff` command on C0's two levels, C0's own checks and every failing case; `RELEASE=1` adds the release bars |
| `make signoff-p0` | the same for P0, the command of release 1.2 |
| `make signoff-d0-d1` | the hand-off sets with the comparison against releases 1.0 to 1.2, the `signoff` command on D0's and D1's two levels, the own checks of both and every failing case; `RELEASE=1` adds the release bars |

Build results go to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (clock gate and synchronizer wrappers), `arith` (FP16 lanes, scalar unit), `core`, `top` |
| `sim/macros/` | simulation models of the three kit SRAMs |
| `model/` | bit-exact Python reference model and instruction assembler |
| `tb/` | self-checking benches of `fsc_top` and `fsc_core`, scan, four-state and power figure benches |
| `tests/` | model tests, arithmetic unit benches, generated cases with their generator, failing cases of each own check |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages (floorplan, grid, placement with scan, clock tree, routing, final), flat timing, hand-off constraints and parasitics, the B0 ECO (`flow/eco/`), spare islands and revision cells (`flow/spares.tcl`) and the metal-only change stage (`flow/metal_eco.tcl`) |
| `eco/` | revision B0: patches of the RTL, model and benches, its design files and make rules; the grades' shared make rules; grade C0: its bench patch, design files and settings; grade P0: its RTL patches, design files and settings; revision D0: its RTL patches, reset bench and settings; revision D1: its RTL, model and bench patches, its metal change scripts and the register map bench; the power figures' and spare figures' make rules |
| `tools/` | synthesis script, tool calls, equivalence job, tool versions |
| `signoff/` | sign-off configuration of each level and revision, locked limits, pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, scan shift, four-state, F2I reserve, hand-off constraints), power figures and spare figures (spare inventory, GDS layers, changed nets) |
| `runs/` | run table and run records |
