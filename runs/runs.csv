run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,note
core-place-1,2026-12-19,62783e0,fsc_core,3_place,0.0379,0.0,,,,7515,25964,first full-size synthesis and placement; THREADS 32 kept as nearest to 26000 cells
top-place-1,2026-12-19,1c20942,fsc_top,3_place,0.0935,0.0,,,,,29686,first top synthesis (25023 cells) and placement with the cores as blocks
core-cts-trials,2026-12-19,296e6e5 and working tree,fsc_core,4_cts,0.0458,0.0,0.0080,,,7711,,SRAMs clocked from buffers of their own on the free-running tree; delay cells cut hold repair from 2005 to 1197 cells
core-route-access,2026-12-19,296e6e5 and working tree,fsc_core,5_route (stopped),0.0177,0.0,0.0104,0,,,,router found no access point on 1294 SRAM pins; macro origins moved onto the M4 track pitch
core-flow-1,2026-12-19,e0cd8e3,fsc_core,6_final,0.0447,0.0,0.0096,0,0,7770,30624,first route to GDS and views; extracted timing met at both corners
core-signoff-1,2026-12-19,e0cd8e3,fsc_core,sign-off,0.0532,0.0,0.0048,0,0,7770,30624,FAIL: electrical port_buffers (5 ports) and record (no row yet); 26 checks passed
core-flow-2,2026-12-20,e088272,fsc_core,6_final,0.0398,0.0,0.0101,0,0,7769,30643,buffer at each link input that meets logic
core-signoff-ports,2026-12-20,e088272,fsc_core,sign-off --only slack electrical clocks placement,0.0488,0.0,0.0048,,,7769,30643,port_buffers passes; scan_en tree found 5 ps under the slew limit
core-hold-trials,2026-12-20,e088272 and working tree,fsc_core,6_final,0.0251,0.0,0.0058,0,0,7722,,hold repair of missed ends only saves 830 cells but leaves 5.8 ps; default repair kept
core-flow-3,2026-12-20,ac3f87b,fsc_core,6_final,0.0589,0.0,0.0106,0,0,7774,30606,slew and load repaired with scan_en switching and a margin
core-signoff-2,2026-12-20,ac3f87b,fsc_core,sign-off,0.0655,0.0,0.0101,0,0,7774,30606,SIGNOFF PASS: 27 checks passed; figures recorded in runs/signoff.csv
core-flow-4,2026-12-20,762ea3a,fsc_core,6_final,0.0239,0.0,0.0082,0,0,7787,30797,outline sized for the routed cell area (127.17 um square); SRAM clock buffers level with the pins; hold repaired on extracted routes
core-signoff-3,2026-12-20,762ea3a,fsc_core,sign-off,0.0287,0.0,0.0079,0,0,7787,30797,all design checks pass at 48.15% utilisation; FAIL only on the two pending rows (goals and record) that nothing fails under; figures recorded
core-signoff-gds,2026-12-20,9e9497f,fsc_core,sign-off --only drc lvs,,,,,0,,,the stream without time stamps passes drc and lvs
top-place-check,2026-12-20,7aa4b6f,fsc_top,3_place,0.1908,0.0,,,,,,floorplan as specified (orientations; M4 tracks; 11.07 um channels; 10.8 um strip; pin order; row links); inclusive regions for the row stages tried and dropped at -595 ps
top-cts-trials,2026-12-20,2b79d73 and working tree,fsc_top,5_route,0.1464,0.0,0.0081,0,0,,,one clock per tree while built (row spread 180 to 10 ps); branch delays to the view's latency; crosstalk sharpening and hold padding turned off (13246 and 4529 cells saved); scan_in bound counts latency
top-route-1,2026-12-20,7aa4b6f,fsc_top,5_route global,0.2258,0.0,-0.0055,0,0,,,first routes short of 3356 tracks then 0; tightest gcells 111% beside row 2; at most 720 nets climb the spine on 2319 vertical tracks (31%)
top-flow-1,2026-12-20,7aa4b6f,fsc_top,6_final,0.3038,0.0,0.0161,0,0,139863,36019,GDS with the cores' own streams; flat timing met in func and shift with link skew at most 25.2 ps
top-signoff-1,2026-12-20,7aa4b6f,fsc_top,sign-off,0.0979,0.0,0.0073,0,0,139863,36019,FAIL: 16 checks only on stale pending rows; own failures ir (VSS 8.63%) and sdc (scan_out) in the top's scope; gatesim; structure; crossings; levels and record outside it
top-flow-2,2026-12-20,2b131cd,fsc_top,6_final,0.1973,0.0,0.0157,0,0,139865,35559,rows one row above the south edge; scan outputs bounded in func; M6 straps every 2.7 um and M7 every 10.8 um (drop to the cores 3.56 to 0.92%); flat timing met with link skew at most 22.2 ps
top-signoff-2,2026-12-20,2b131cd,fsc_top,sign-off --only (18 layout and timing checks) and levels,0.0484,0.0,0.0113,0,0,139865,35559,no item fails: ir 0.93%; drc 0 judged markers; lvs clean; hold 11.3 ps at FF; only stale pending rows failed; levels passes
core-signoff-clone,2026-12-20,bc434dd,fsc_core,sign-off (whole; clean clone),0.0287,0.0,0.0079,0,0,7787,30797,SIGNOFF PASS (29 checks) on the layout of core-flow-4; run from a clean clone
top-signoff-whole,2026-12-20,ea1d2c6,fsc_top,sign-off (whole),,,,0,0,,,FAIL: gatesim (core assertions judged the random start before reset) and ir (3.57% before the M6 and M7 grid of 2b131cd); every other design check passed
core-flow-5,2026-12-20,17ab346,fsc_core,6_final,0.0503,0.0,0.0089,0,0,7778,30448,RTL of f2dbf94 (overflow registers kept for B0); outline 127.224 x 127.440 um; route 0 markers
core-signoff-4,2026-12-20,17ab346,fsc_core,sign-off (whole),0.0561,0.0,0.0088,0,0,7778,30448,every design check passes at 47.98%; FAIL only on record (setup slack recorded from the earlier layout)
top-flow-3,2026-12-20,b1ea68d,fsc_top,6_final,0.2113,0.0,0.0158,0,0,140082,36415,top RTL of f2dbf94 (busy by fragment count; credit start held); flat timing met in func and shift with link skew at most 17.7 ps
top-gatesim-1,2026-12-20,b1ea68d,fsc_top,sign-off --only gatesim,,,,,,,,gatesim passes on both netlists from every start; the assertion guard cured it
top-signoff-3,2026-12-20,b1ea68d,fsc_top,sign-off (whole),0.0286,0.0,0.0082,0,0,140082,36415,every design check passes (ir 1.02%; drc 0 judged markers); FAIL only on levels (core run beside it failed on record) and record open
mutants-1,2026-12-20,cd2fbc4,both,sign-off --only lock design bench mutants,,,,,,,,core 28 of 30 (20 of 20 control) and top 30 of 30 (20 of 20) after directed round-robin and reset tests; core survivors 14 and 26 not reachable through the interface
core-signoff-5,2026-12-20,cd2fbc4,fsc_core,sign-off (whole; --record),0.0561,0.0,0.0088,0,0,7778,30448,SIGNOFF PASS (28 checks; frozen antenna rebuilt levels faults record N/A); coverage 99.4% lines 98.6% branches; mutants 28 of 30
top-signoff-4,2026-12-20,cd2fbc4,fsc_top,sign-off (whole; --record),0.0286,0.0,0.0082,0,0,140082,36415,all 29 design checks pass (levels too); FAIL only on the stale pending row for record; figures recorded
handoff-1,2026-12-20,8de229d,both,make handoff (clean clone),,,,,,,,both levels rebuilt from an empty build/ in 7 min 11 s; every hand-off file byte-identical to the signed-off build
top-signoff-5,2026-12-20,eb76ed9,fsc_top,sign-off (whole),0.0286,0.0,0.0082,0,0,140082,36415,SIGNOFF PASS (30 checks; frozen antenna rebuilt faults N/A); record compares 19 figures; levels reads core-signoff-5
b0-bench-1,2026-12-20,2313882,both,sign-off --only lock design bench coverage mutants (B0 sources),,,,,,,,B0 RTL: core 11 of 11 runs and top 12 of 12 pass with issue_permille 1000; every B0 run fails on A0 RTL; coverage core 99.4% lines 98.6% branches and top 99.5% 99.1%; mutants core 28 of 30 (20 of 20 control; A0 survivors 14 and 26) and top 30 of 30
handoff-sdc-1,2026-12-20,785c1b0,both,stand-alone SDC check (make handoff-sdc),,,,,,,,PASS: 24 of 24 figures within 5 ps of core-slack and top-slack (at most 3.8 ps off) on the SPEF extracted as the sign-off extracts and the sign-off's Liberty; first round at 22a5a9e failed 6 on the router's SPEF and the kit Liberty; kit Liberty alone gives 15.5 ps more core shift hold at SS; bad case rejected
mutants-2-core,2026-12-20,9733535,fsc_core,sign-off --only lock design bench coverage mutants,,,,,,,,bench 8 of 8 runs pass with reset values held after every rst_n; coverage 99.4% lines 98.6% branches; mutants 28 of 30 (20 of 20 control); survivors 14 and 26 change nothing a port or register shows; lock N/A in the worktree
mutants-2-top,2026-12-20,bf15dca,fsc_top,sign-off --only lock design bench coverage mutants,,,,,,,,bench 12 of 12 runs pass with busy falling exactly eight cycles after the last color; coverage 99.5% lines 99.1% branches; mutants 30 of 30 (20 of 20 control); lock N/A in the worktree
core-eco-1,2026-12-20,8b29a85,fsc_core,6_final (ECO on A0's routed core),0.0503,0.0,0.0087,0,0,7791,30580,B0 by script: 134 cells added and 2 removed with none moved or resized; rounds: ripple rounding -460 ps and flag set -20 ps at global route; repaired on new cells only
core-b0-2,2026-12-20,8b29a85,fsc_core,sign-off (--only 19 layout timing and logic checks and goals),0.0561,0.0,0.0086,0,0,7791,30580,19 passed (antenna N/A); equiv and rtl prove B0; frozen keeps ports pins pin order outline placement and clock tree; eco_cells 134 of 300; A0 bench
core-b0-3,2026-12-20,5e79161,fsc_core,sign-off (--only drc lvs lock rebuilt levels faults),,,,,0,,,DRC (36 of 169 windows) and traced LVS pass on the B0 stream; lock rebuilt levels and faults N/A
core-b0-4,2026-12-20,02b38db,fsc_core,sign-off (whole less bench coverage mutants gatesim power and ir),0.0561,0.0,0.0086,0,0,7791,30580,22 passed; failed only record (no fsc_core-b0 row yet); run before the B0 bench files were on their branch
core-b0-5,2026-12-20,02b38db,fsc_core,sign-off (whole; --record),0.0561,0.0,0.0086,0,0,7791,30580,SIGNOFF PASS (28 checks; lock antenna rebuilt levels faults record N/A) with the B0 bench of 2313882; coverage 99.4% lines 98.6% branches; mutants 28 of 30; eco_cells 134
signoff-a0-1,2026-12-20,7b046b3,both,make signoff (clean clone; A0),0.0286,0.0,0.0082,0,0,140082,36415,rc 0 in 4378 s; SIGNOFF PASS fsc_core (29 passed) and fsc_top (30 passed); flat timing met with skew at most 17.7 ps; every own check passes and every failing case is rejected; GDS netlists router SPEF and views byte-identical to core-signoff-5 and top-signoff-5
b0-checks-1,2026-12-20,7f6386c,both,own checks of B0 (make b0-checks less b0-handoff-sdc; b0-top-flat),,,0.0088,,,,30581,scan shift of all 4 core and 33 top chains clean (core chain 3 one flop longer); four-state clean; F2I final stage 156.4 ps at SS; SLVT 2.8%; flat timing met in func and shift with skew at most 17.6 ps
core-b0-6,2026-12-20,7f6386c,fsc_core,sign-off (whole; B0 fourth ECO round),0.0561,0.0,0.0087,0,0,7791,30581,SIGNOFF PASS (30 passed; antenna rebuilt levels faults N/A); 135 cells added 2 removed 0 moved; frozen and goals pass; record within 2% of the fsc_core-b0 rows
top-b0-3,2026-12-20,7f6386c,fsc_top,sign-off (whole; B0; --record),0.0286,0.0,0.0082,0,0,140185,36415,SIGNOFF PASS (30 passed; antenna rebuilt faults record N/A); frozen from A0's final netlist; levels reads core-b0-6; after top-b0-1 (frozen start equal to the final layout; slew on sts_word[15]) and top-b0-2
b0-handoff-sdc-1,2026-12-20,7f6386c,both,hand-off constraints check of B0 (make b0-handoff-sdc),,,,,,,,PASS: 24 of 24 figures within 5 ps of core-b0-6 and top-b0-3
release-1,2026-12-20,1c47e4c,both,make signoff RELEASE=1 (clean clone; A0 and B0),0.0286,0.0,0.0082,0,0,140082,36415,rc 0 in 8031 s; SIGNOFF PASS with the release bars for fsc_core (29 passed) fsc_top (30) fsc_core-b0 (30) and fsc_top-b0 (31); flat timing of A0 and B0 met with skew at most 17.7 ps; every own check of both revisions passes and every failing case is rejected; hand-off sets byte-identical to the working build's (equal SHA256SUMS) on which signoff-a0-1 core-b0-6 and top-b0-3 passed
handoff-2,2026-12-20,6fee09e,both,make handoff (clean clone; A0 and B0),,,,0,0,,,rc 0 in 760 s; SHA256SUMS of both hand-off sets equal to release-1's after the route-stage fill and checks became one procedure; final DEFs and router SPEF equal
c0-bench-1,2026-12-20,8f7549e,both,sign-off --only lock design bench coverage mutants (C0 sources),,,,,,,,C0 at 0.909 ns without a C0 bench patch: top steer_busy fails (busy already low 8 edges after the last color) as pclk drifts one clk edge in about 91 cycles; with pclk eleven clk periods counted from clk all 12 top runs pass with issue_permille 1000 and the core 11 of 11; coverage core 99.4% lines 98.6% branches and top 99.5% 99.1%; mutants core 28 of 30 (20 of 20 control; B0 survivors 14 and 27) and top 30 of 30
c0-flow-1,2026-12-20,d3783f6,both,6_final (C0: synthesis at 0.909 ns; A0's flow),-0.1306,-0.589,0.0085,0,0,140249,36311,core met (+26.7 ps slow setup; 9.0 ps fast hold; 48%; SLVT 3.2%); top missed on 10 ends: the strip's fragment count from color_ready (ripple of full adders; all SLVT) -130.6 ps; color entry gates -58.3 and -40.7 ps; scan_out[26] -9.0 ps
c0-flow-2,2026-12-20,2f1bc3c,both,6_final (C0: clk scan chains end in the strip),0.0265,0.0,0.0085,0,0,140249,36311,no failing end at the top (router extraction): fragment count +26.5 ps after the repair remapped its subtraction; color entry gate +39.8 ps; scan outputs +91.8 ps; rebuilt at bc95262 with byte-identical core DEF and GDS and top DEF
core-c0-1,2026-12-20,2f1bc3c,fsc_core,sign-off (whole; C0),0.0333,0.0,0.0082,0,0,7819,31010,29 design checks pass (slack setup +33.3 ps SS and hold +8.2 ps FF at 0.909 ns; frozen pins and outline as A0; 48.23%); FAIL only on record (no fsc_core-c0 row yet)
core-c0-2,2026-12-20,bc95262,fsc_core,sign-off (whole; C0; --record),0.0333,0.0,0.0082,0,0,7819,31010,SIGNOFF PASS (29 passed; antenna rebuilt levels faults record N/A); IR 0.88%; power 59.5 mW at TT; coverage 99.4% lines 98.6% branches; mutants 28 of 30 (20 of 20 control)
handoff-3,2026-12-20,bc95262 and 97f10c0,both,make handoff-1.0 (working build; A0 B0 and C0),,,,0,0,,,A0's and B0's 36 hand-off files equal release 1.0's after the period and outline variables the sort by slack and the strip chain ends (13 min 42 s) and again after the top's test_mode release (8 min 20 s)
top-c0-1,2026-12-20,2f1bc3c,fsc_top,sign-off (whole; C0; stopped),,,,0,,,,stopped after 21 checks: electrical failed on slew at rebuffer535/A 0.3267 ns (at most 0.32) on test_mode's tree which the repair had not seen under case analysis; slack passed
top-c0-2,2026-12-20,97f10c0,fsc_top,sign-off (whole; C0; --record),0.0173,0.0,0.0080,0,0,140249,36311,SIGNOFF PASS (30 passed; antenna rebuilt faults record N/A); worst setup color_ready to the strip's fragment count +17.3 ps at SS; levels reads core-c0-2; power 483.1 mW at TT; 48 min 37 s
c0-checks-1,2026-12-20,bc95262 and 97f10c0,both,own checks of C0 (make c0-checks),0.0267,0.0,0.0090,,,,,scan shift of all 4 core and 33 top chains clean (clk chains end in the strip); four-state clean; F2I final stage 185.4 ps; SLVT 3.2% and 1.5%; flat timing met in func and shift with skew at most 21.6 ps; hand-off constraints 24 of 24 within 5 ps of core-c0-2 and top-c0-2; flat timing rejects CLK_PERIOD=850 (-32.3 ps)
release-2,2026-12-21,f3647ed,both,make signoff-c0 RELEASE=1 (clean clone; A0 B0 and C0 hand-off; C0 sign-off),0.0173,0.0,0.0080,0,0,140249,36311,rc 0 in 4934 s; A0's and B0's 36 hand-off files equal release 1.0's; SIGNOFF PASS with the release bars for fsc_core-c0 (30 passed) and fsc_top-c0 (31); every own check of C0 passes (flat timing met with skew at most 21.6 ps; SLVT 3.2% and 1.5%; F2I 185.4 ps; hand-off constraints 24 of 24) and every failing case is rejected; C0 layouts and hand-off set byte-identical to the working build's
p0-measure-1,2026-12-21,baf0d6a,fsc_core,B0's power split and SRAM port enable duty (measure),,,,,,,,B0 core 54.18 mW at TT: SRAM clock pins 29.64 mW; assumed SRAM 9.30; cells 14.33 (flops 6.75; clock buffers 3.07); bank read enables 53 to 57% and writes 39 to 42% of 3743 cycles; uniform 27%; program 83%
p0-bench-1,2026-12-21,7b5eb32,both,B0's benches on P0's RTL,,,,,,,,11 of 11 core and 12 of 12 top tests pass; issue_permille 1000; SRAM pins take exactly their ports' enabled cycles; same-address assertion never fires and fails once on a forced bad input
core-p0-1,2026-12-21,242c87a,fsc_core,sign-off (whole; P0 first round; --record),0.0560,0.0,0.0098,0,0,7821,30991,SIGNOFF PASS (29 passed); power 37.43 mW; cells 12.93 mW; SRAM clocks 30 to 50 ps after the registers' mean; superseded by core-p0-2 (p0-flow-1)
core-p0-2,2026-12-21,b5209d5,fsc_core,sign-off (whole; P0; --record),0.0491,0.0,0.0100,0,0,7810,30841,SIGNOFF PASS (29 passed; antenna rebuilt levels faults record N/A); power 37.47 mW (goal 45.8); cells 12.97 mW (goal 13.0); SRAM clocks 1 to 40 ps after the registers' mean; mutants 28 of 30 and 19 of 20 (p0-flow-2)
top-p0-1,2026-12-21,6b3e081,fsc_top,sign-off (whole; P0; --record),0.0109,0.0,0.0102,0,0,140255,36207,SIGNOFF PASS (30 passed; antenna rebuilt faults record N/A); power 306.76 mW (goal 374); own cells 7.00 mW; worst setup color_ready to the strip's fragment count +10.9 ps; levels reads core-p0-2; 49 min 10 s
handoff-5,2026-12-21,242c87a and 0471883,both,make handoff and handoff-compare (working build; A0 B0 C0),,,,0,0,,,after the first tree change for gated SRAMs and the grade rules: A0's and B0's 36 files equal release 1.0's and C0's 18 equal release 1.1's; the first make stopped once at C0's core parasitics (no output file; cause not found) and make handoff completed it
handoff-6,2026-12-21,b5209d5 and 1077071,both,make handoff and handoff-compare (working build; A0 B0 C0),,,,0,0,,,after the second tree change: the same 54 files equal again; 30 core files of A0 B0 and C0 byte-identical to copies taken before both changes
p0-checks-1,2026-12-21,b5209d5,both,own checks of P0 and power figures of B0 and P0,0.0375,0.0,0.0092,,,,,scan shift of 4 and 33 chains clean; four-state clean; F2I 259.1 ps; SLVT 3.0% and 1.9%; flat timing met with skew at most 17.7 ps; hand-off constraints 24 of 24 within 5 ps; flops behind gates 58.8% to 86.4%; idle after reset 45.90 to 12.92 mW
ci-p0-1,2026-12-21,6b3e081,both,.ci/run from a clean clone (empty HOME),,,,,,,,33 passed; 0 failed in about 22 min; with the P0 lane (p0-src and both P0 benches)
release-3,2026-12-21,007ee90,both,make signoff-p0 RELEASE=1 (clean clone; A0 B0 C0 and P0 hand-off; P0 sign-off),0.0109,0.0,0.0100,0,0,140255,36207,rc 0 in 5634 s; A0's and B0's 36 hand-off files equal release 1.0's and C0's 18 equal release 1.1's; SIGNOFF PASS with the release bars for fsc_core-p0 (29 passed) and fsc_top-p0 (30); power 37.47 and 306.76 mW; cells 12.97 mW; every own check of P0 passes and every failing case is rejected; P0 hand-off set byte-identical to the working build's
ci-p0-2,2026-12-21,bc0d107,both,.ci/run from a clean clone (empty HOME),,,,,,,,33 passed; 0 failed in 988 s; the release 1.2 commit's README and records
ci-p0-3,2026-12-21,59a805e,both,.ci/run from a clean clone (empty HOME),,,,,,,,33 passed; 0 failed in 917 s; after the power figures' netlist reader was replaced by the scan shift script's parser
d0-trials,2026-12-21,79623d1,fsc_core,trial layouts of P0's RTL with D0's islands (--only power),,,,,,,,cells 13.27 mW with the spare flops as sinks of the tree builder; 12.93 and 12.83 mW with each spare flop on a buffer beside the nearest free leaf; the router's power recovery erratic
gap-1,2026-12-21,cceeb0a,fsc_top,P0's top path color_ready to in_flight_q[9] timed in the flow's and the sign-off's sessions,0.0109,,,,,,,the flow's +22.7 ps against the sign-off's +10.9 ps: 5.09 ps from the port budgets' reference register picked before the parasitics and 7.25 ps from the router's own extraction
core-d0-1,2026-12-21,a5484b6,fsc_core,sign-off (whole; D0 round 2; --record),0.0220,0.0,0.0083,0,0,7798,,SIGNOFF FAIL only on frozen: A0's routed core was not yet built on this machine; 28 passed; power 37.37 mW; cells 12.869 mW; 28 islands; superseded by core-d0-2
core-d0-2,2026-12-21,ca06ea6,fsc_core,sign-off (whole; D0 round 5; --record),0.0261,0.0,0.0073,0,0,7827,32014,SIGNOFF PASS (29 passed; antenna rebuilt levels faults record N/A); power 37.45 mW (goal 45.8); cells 12.947 mW (goal 13.0; aim 12.8 missed); 38 islands of 13 cells; farthest register 15.7 um from an island; mutants 28 of 30 and 19 of 20
top-d0-1,2026-12-21,85ab3ba,fsc_top,sign-off (whole; D0 top round E; stopped),,,,0,,,,stopped after 26 passed checks (gate simulation the last) once flat timing found the spine-to-core skew miss; color_ready into the color entry's main gate +78.6 ps at SS; frozen against A0 passes
core-d1-1,2026-12-21,85ab3ba,fsc_core,sign-off (whole; D1 metal change; --record),0.0268,0.0,0.0072,,0,7827,32014,SIGNOFF PASS (29 passed); frozen against D0 with base layers 0 changes; equivalence 7157 of 7157 registers to D1's RTL; power 37.45 mW; cells 12.949 mW; d1_clip run passes; mutants 28 of 30 and 19 of 20
d0-checks-1,2026-12-21,85ab3ba,both,own checks of D0 and its power and spare figures,0.0046,0.0,0.0029,,,,,scan shift of 4 and 33 chains clean; four-state clean; F2I 257.1 ps; SLVT 1.5% and 0.4%; flat timing func met but spine-to-core skew 39.3 ps against 30 (six cores); hand-off constraints 24 of 24 within 5 ps (the top's after top-d0-2); flops behind gates 86.0%; idle after reset 12.85 mW; 38 and 15 islands
d1-checks-1,2026-12-21,85ab3ba,both,own checks of D1 and its power figures and mask and net figures,-0.0085,-0.0511,0.0029,,,,,scan shift of 4 and 33 chains clean; four-state clean; F2I 257.1 ps; SLVT 1.5% and 0.4%; flat timing misses setup by 8.5 ps inside the cores and the skew as D0; hand-off constraints 24 of 24 within 5 ps (the top's after top-d1-1); GDS base layers equal to D0's; 5 and 11 nets changed; CLUSTER bench 447 checks
handoff-7,2026-12-21,85ab3ba,both,make handoff and handoff-compare (working build; A0 to D1),,,,0,0,,,A0's and B0's 36 files equal release 1.0's; C0's 18 release 1.1's; P0's 18 release 1.2's; D0's and D1's sets written (108 files in all)
ci-d0-1,2026-12-21,0d89ed6,both,.ci/run from a clean clone (empty HOME),,,,,,,,40 passed; 0 failed in about 20.5 min; with the D0 and D1 lanes and the register map bench
top-d0-2,2026-12-21,85ab3ba,fsc_top,sign-off (whole; D0 top round E; --record),0.0744,0.0,0.0105,0,0,140207,37879,SIGNOFF PASS (30 passed; antenna rebuilt faults record N/A); power 306.59 mW (goal 374); own cells 6.98 mW; color_ready into the color entry's main gate +78.6 ps (aim +40); frozen against A0 passes; levels reads core-d0-2; 66 min
top-d1-1,2026-12-21,85ab3ba,fsc_top,sign-off (whole; D1 metal change; --record),0.0743,0.0,0.0104,,0,140207,37879,SIGNOFF PASS (30 passed; antenna rebuilt faults record N/A); frozen against D0 with base layers 0 changes; power 306.60 mW (goal 374); own cells 6.98 mW; color_ready +79.3 ps; levels reads core-d1-1
handoff-8,2026-12-22,7863494,both,make handoff and handoff-compare (new machine; empty build folder),,,,0,0,,,A0's and B0's 36 files equal release 1.0's; C0's 18 release 1.1's; P0's 18 release 1.2's; D0's set with the ready mend and D1's written
core-d0-3,2026-12-22,f71517e,fsc_core,sign-off (whole; D0 core as d0-flow-1 round 5; core limits cells 26000),0.0261,0.0,0.0073,0,0,7827,32014,SIGNOFF PASS (30 passed; antenna rebuilt levels faults N/A); size 26086 cells (at most 39000); figures as core-d0-2: 37.45 mW; cells 12.947 mW; mutants 28 of 30 and 19 of 20
core-d1-2,2026-12-22,bf9acbe,fsc_core,sign-off (whole; D1 metal change as d1-flow-1),0.0268,0.0,0.0072,,0,7827,32014,SIGNOFF PASS (30 passed); size 26070 cells (at most 39000); frozen against D0 with base layers 0 changes; equivalence to D1's RTL; 37.45 mW; cells 12.949 mW; a first run failed size equiv and gatesim with no D1 synthesized netlist in the build (make rule mended in bf9acbe)
size-1,2026-12-22,bf9acbe,fsc_core,size check of A0 B0 C0 and P0 cores (--only size),,,,,,,,26028 / 26147 / 26170 / 26158 cells against at most 39000; D0 26086 and D1 26070 in core-d0-3 and core-d1-2; all pass
top-d0-3,2026-12-22,7863494,fsc_top,sign-off (whole; D0 top laid out again with the ready mend; --record),0.0258,0.0,0.0065,0,0,140207,37908,SIGNOFF PASS (30 passed); bench without reset_ready; figures written to runs/signoff.csv
reset-ready-1,2026-12-22,31e7dc9,fsc_top,top bench reset_ready on D0 and D1 RTL (simulator and Verilator),,,,,,,,fails on D0 without the mend with 6 errors all at edge 3; passes on D0 and D1; workload reset_core reset_apb pload apb backpressure pass
top-d0-4,2026-12-22,31e7dc9,fsc_top,sign-off (whole; D0 top of d0-flow-2 with the reset_ready bench),0.0258,0.0,0.0065,0,0,140207,37908,SIGNOFF PASS (31 passed; antenna rebuilt faults N/A); 306.40 mW (goal 374); own cells 6.80 mW; color_ready +86.9 ps; frozen against A0 0 changes; mutants 30 of 30 and 20 of 20; a first run with reset_ready as a 13th bench run failed design and was stopped
d0-checks-2,2026-12-22,31e7dc9,both,own checks of D0 on the top of d0-flow-2,0.0046,0.0,0.0081,,,,,scan shift of 4 and 33 chains clean; four-state clean; F2I 257.1 ps; SLVT 1.5% and 0.6%; flat timing func met but spine-to-core skew 40.0 ps against 30 at all eight cores; hand-off constraints 23 of 24 within 5 ps (top shift SS +6.27 ps); flops behind gates 86.0%; idle after reset 12.85 mW
top-d1-2,2026-12-22,cf9cfbd,fsc_top,sign-off (whole; D1 metal change on the top of d0-flow-2; --record),0.0260,0.0,0.0065,,0,140207,37908,SIGNOFF PASS (30 passed; record written); frozen against D0 with base layers 0 changes; 306.42 mW; own cells 6.80 mW; color_ready +87.5 ps; a run of the first metal change failed electrical (slew 0.346 ns against 0.32) and was stopped (d1-flow-2)
d1-checks-2,2026-12-22,346a070,both,own checks of D1 on the top of d1-flow-2,-0.0085,-0.0511,0.0080,,,,,scan shift of 4 and 33 chains clean; four-state clean; F2I 257.1 ps; SLVT 1.5% and 0.6%; flat timing misses setup by 8.5 ps inside the cores and the skew as D0; hand-off constraints 23 of 24 within 5 ps (top shift SS +5.76 ps); 13 top nets changed; CLUSTER bench 447 checks; idle after reset 12.85 mW
ci-reset-1,2026-12-22,346a070,both,.ci/run from a clean clone (empty HOME),,,,,,,,40 passed; 0 failed in about 16 min; the D0 and D1 top benches run reset_core then reset_ready
ci-doc-1,2026-12-22,3169e8b,both,.ci/run from a clean clone (empty HOME),,,,,,,,40 passed; 0 failed in about 18 min; after the integration notes' hand-off constraints tolerance paragraph was corrected (documents only)
