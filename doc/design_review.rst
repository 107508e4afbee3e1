Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below is a concrete case that failed when it was worked
through the plan. The specification carries every fix. Bench runs are those of
the ``fsc_top`` testbench, selected by ``+test=NAME``. The last column gives the
result of the covering test or run and the run or commit that made it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - DR-01
     - A ``mad`` paired with a scalar ``rcp`` writes two registers of one bank,
       but the ALU had one write cycle in four for each bank, so the scalar
       result was lost or collided with a texture return.
     - serious
     - Two ALU write cycles, the vector result in cycle 11 and the scalar result
       in cycle 12 with the write mask. Pick to last write is 13 cycles against
       the limit of 14. Dispatch and returns take the other two cycles of four.
     - ``pairing``, every vector and scalar pairing to one bank, back to back,
       with texture returns to the same bank
     - passed, CI at bc434dd
   * - DR-02
     - A program load write took the single-port program RAM in a fetch cycle.
       The repeated fetch moved that instruction's writes onto a cycle of
       dispatch or returns, or, held to its bank slot, stretched pick to write
       to 16 cycles.
     - serious
     - A load write is decided one cycle ahead and cancels that cycle's pick.
       The slot is a bubble, the thread stays ready and the round-robin
       pointer holds.
     - ``pload``, programs loaded during a sustained workload, with an
       assertion in the core that every issued instruction writes in cycles 11
       and 12
     - passed, CI at bc434dd; the assertion held in every run
   * - DR-03
     - With equal fixed windows at 40 threads, each thread had 12 registers. A
       program that needed 16 was refused by holding ``disp_ready`` low, and
       the one in-order dispatch stream stopped all eight cores.
     - serious
     - The window size W is an APB register, and each bank runs
       min(THREADS/4, floor(128/W)) contexts. Dispatch waits for a free
       context and never refuses. A register index at or above W sets
       ``window_fault``, its write is dropped and its read gives zero.
     - ``window``, two window sizes and an access outside the window
     - passed, CI at bc434dd
   * - DR-04
     - With dispatch steered by pixel bits, clearing one core's enable made the
       first fragment steered to it block the stream, so the cluster hung or
       its pixels never got a color.
     - serious
     - Core enables removed. An eight-entry steering table maps the pixel's
       low bits to a core, is the identity after reset and is written only
       while dispatch is idle.
     - ``steer``, a steering table that leaves one core unused
     - passed, CI at bc434dd
   * - DR-05
     - ``mad r0, r1, c0, c1`` needs two reads of the uniform RAM, which has one
       read port, and reads staggered from two slots could meet in one cycle.
     - minor
     - At most one uniform operand in an instruction, read in cycle 3.
       Two or more set ``illegal``.
     - ``arith``, a uniform operand in each source position and an
       instruction with two
     - passed, CI at bc434dd
   * - DR-06
     - At 36 or 40 threads up to 320 texture requests could be outstanding,
       but the 72-bit return holds only 8 tag bits beside the 64-bit texel.
     - serious
     - The tag is the core number and a 5-bit request slot. Each core allows
       32 outstanding requests and maps each slot back to its thread.
     - ``texture``, every thread waiting on a texture at once and returns out
       of order
     - passed, CI at bc434dd
   * - DR-07
     - With synchronous resets, a register behind a clock gate whose enable is
       held by the reset never saw an edge during reset and kept its power-up
       value (X in a four-state run).
     - serious
     - The clock gate wrapper opens for the function, the domain's reset and
       ``scan_en``. The specification gives the shortest ``rst_n`` pulse.
     - the four-state simulation of the outputs after reset, and every bench
       run on the netlists from random start states
     - passed for the core RTL, the core netlist and the top RTL (CI at bc434dd); netlist runs from random starts passed on the core (core-signoff-3)
   * - DR-08
     - ``rst_n`` asserted for a few ns during an APB write. The ``clk`` end
       wrote, was reset, saw the request still high and wrote again, while the
       APB side reported an error from its late copy of ``rst_n``, so one
       access both failed and took effect.
     - serious
     - The ``clk`` end of the handshake is reset by ``presetn`` synchronized
       into ``clk`` and answers every request in one cycle, done or with an
       error bit taken from the synchronized ``rst_n``. ``apb_pslverr`` comes
       only from that bit.
     - ``reset_core`` and ``reset_apb``, each reset alone in mid-traffic and
       an access in the first cycle after it ends, and ``apb``
     - passed, CI at bc434dd
   * - DR-09
     - A0 synthesis removed the unread reserved-bit pipeline, the guard and
       sticky bits of the convert and the ``ctl_status_clr[15]`` register, so
       B0 needed about a dozen new flops and sticky logic in the stage before
       the last, on a path without reserve.
     - serious
     - A0 carries ``rnd`` to the final stage of F2I and registers guard, round
       and sticky there, and the clear bit at the core's input, all kept
       through synthesis.
     - a netlist check that the kept registers exist, and the B0 ECO runs
       with their sign-off
     - netlist check passed (CI at bc434dd); the B0 ECOs have not run
   * - DR-10
     - Rounding to nearest even in B0 adds a 16-bit increment, a carry select
       and a saturation select after the truncated value, about 230 ps at the
       slow corner, against a reserve of 100 ps.
     - serious
     - The final stage of F2I keeps at least 250 ps of setup slack at the slow
       corner in A0.
     - the slack report of the final F2I stage, on every routed run
     - passed, 603 ps at the slow corner (CI at bc434dd)
   * - DR-11
     - At the cut above the south strip about 2,100 wires climbed a 25 um spine
       that holds about 910 vertical tracks on M5 and M7.
     - serious
     - Texture requests and colors merge row by row in a weighted round robin.
       Dispatch, program load and texture return climb as shared buses, and
       buses may use M7 over the cores. The spine width comes from the climb's
       track count, 30 to 40 um.
     - global-route overflow and congestion map of the top, in the first full
       pass
     - overflow 0; at most 720 nets climb on 2,319 vertical tracks (top-route-1)
   * - DR-12
     - A spine flop fed a core's port register directly, and the core's flops
       sit behind its own tree (85 ps late on this kit), so hold failed by
       about 60 ps at the fast corner on every core input.
     - serious
     - Each row's spine flops are clocked at the arrival of the core's port
       registers, taken from the core's timing model. Flat timing holds that
       skew to 30 ps at both corners.
     - the flat timing script across the hierarchy, at both corners
     - passed, link skew at most 25.2 ps (top-flow-1)
   * - DR-13
     - The plan counted utilization without macros, while the sign-off figure
       counts cells, taps and macros over the core, so 48% by the plan was 60%
       by sign-off.
     - serious
     - 48% is counted as the sign-off figure counts it at the core level. The
       first core outline is about 123 um square and the die about 290 by
       540 um.
     - the core's sign-off figure ``utilisation_pct``, and the outline check
       script
     - passed, 48.15% on the routed core (core-signoff-3)

Second review
-------------

A second reading of the plan against the requirements raised the cases below.
Each was run on the design as it then stood (commit ``cfaba66``) before any fix,
and again after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - DR-14
     - ``busy`` fell once no thread was resident, while a color could still
       wait in a core's color register or the merges. Software could then move
       a pixel to another core, and a later fragment of that pixel could leave
       its color first.
     - serious
     - The strip counts fragments taken at the ``disp`` pins less colors taken
       at the ``color`` pins, and ``busy`` is high while the count is not zero
       or a fragment waits in the pin register. A ``WINDOW`` or ``STEER``
       write while ``busy`` is high is dropped and sets ``CLUSTER[1]``.
     - ``steer_busy``: writes tried while a thread sleeps on a texture and
       while its color waits behind a low ``color_ready``, then a pixel moved
       after ``busy`` falls, with the colors' order checked
     - failed at ``cfaba66`` (second write taken); passed at ``74dc635``
   * - DR-15
     - The 16 initial credits started two cycles after the cluster's own reset
       synchronizer released, so a texture unit with a slower synchronizer
       lost the first pulses, and with a slow enough one every texture read
       hung.
     - serious
     - The texture unit must count pulses from the tenth ``clk`` edge after
       ``rst_n`` rises. The cluster holds its first pulse until the twelfth
       edge at the earliest.
     - every top run, with a texture unit that counts from the tenth edge and
       an assertion on the first pulse; ``reset_core`` also resets mid-traffic
     - failed at ``cfaba66`` (first pulse at edge 4, 10 credits counted);
       passed at ``74dc635`` (first pulse at edge 12, 16 counted)
   * - DR-16
     - A0 kept no overflow decision. The result register cannot tell
       65504 × 2 from ∞ × 1, and the B0 patch could not register five late
       overflow nets with its one new flop.
     - serious
     - A0 registers an overflow bit beside each lane's result and the scalar
       result, aligned with its write, all kept through synthesis. The F2I
       reserve check also requires the five registers in the routed netlist.
     - the arithmetic unit benches on every vector and directed cases; a
       core-level check of each overflow against the model at its write
     - passed at ``74dc635``; no register at ``cfaba66``
   * - DR-17
     - ``ctl_window[3:0]`` holds W/4, and W = 64 gives 16, which does not fit
       four bits.
     - serious
     - Already settled in the interface: 0 means 64, at the core port and in
       ``WINDOW``. No change.
     - ``window`` at both levels, with W = 64, two contexts a bank resident
       together and registers r60 to r63 written and read back
     - passed at ``74dc635``

Grade C0
--------

The C0 section of the specification was reviewed against the requirements, the
limits and the released records, for failures against the budgets and at limits
and mode changes. The cases below were checked against the released
constraints, strip RTL, benches and run records before any C0 work, and the
specification and the C0 limits carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - DR-18
     - The first C0 limits scaled the port budgets with the cycle (color
       455 ps, texture 318 ps). That hands 32 to 45 ps of the cluster's
       problem to the SoC, whose external delays the integration notes give as
       hard limits and which do not shrink with the clock.
     - serious
     - The C0 limits of the top keep A0's external delays (400, 350, 500 and
       450 ps, APB 4 ns), and ``color_ready`` and ``texreq_ready`` are closed
       against them.
     - the C0 top's sign-off at the locked budgets, and the hand-off
       constraints check of C0
     - passed in top-c0-2 (``color_ready`` +17.3 ps at the slow corner)
       and c0-checks-1
   * - DR-19
     - The planned fallback, a registered ready with a skid entry in the
       strip, is what A0 already has on the receive side. On ``color`` and
       ``texreq`` the cluster is the sender, and a registered copy of the pin
       ready arrives a cycle after the output entry must change, which gives a
       duplicate transfer or half rate.
     - serious
     - The pin ready stays unregistered. Its cone is shortened if the layout
       cannot close it, so that it only selects between next states formed a
       cycle ahead, with every pin-visible cycle as in A0. The layout closed
       it: the repair rebuilt the fragment count's subtraction, so the ready
       reaches the count 259 ps after the pin instead of 415 ps, and the RTL
       is B0's.
     - ``backpressure``, ``steer_busy`` and ``workload`` on C0's RTL and
       netlists; the C0 top's setup on both ready paths
     - c0-flow-1 (−130.6 ps), c0-flow-2 (+26.5 ps by the router); passed in
       top-c0-2, benches on RTL and gates
   * - DR-20
     - The ``func`` bound of one period on the scan ports loses 91 ps like
       every other path. ``scan_out[26]``, driven from a chain end in the spine
       stage of row 3, about 450 um from the south edge, ends near −7 ps.
     - serious
     - Every ``clk`` chain of C0 ends on the strip flop nearest its
       ``scan_out`` pin, so the climb is a hop inside the chain that only
       ``shift`` times. The bound is unchanged.
     - the C0 top's sign-off, ``func`` setup at the slow corner on every
       port; the scan shift through all 33 chains
     - −9.0 ps in c0-flow-1, +91.8 ps in c0-flow-2 (router); passed in
       top-c0-2 and c0-checks-1
   * - DR-21
     - A0's outline leaves 32 um² (core) and 18 um² (top) under the die
       goals. Sizing C0's larger netlist at exactly 48% grows the core by a row
       and the top by a site, which breaks both goals.
     - serious
     - C0 keeps A0's outlines, macro positions and pin order, and its core
       utilization may rise to at most 50%, about 330 um² per core for cell
       growth.
     - the C0 sign-off of core and top: die goals, utilization, and
       ``[frozen]`` on ports, pins, pin order and outline against A0
     - passed in core-c0-2 (16,768 um², 48.23%) and top-c0-2
   * - DR-22
     - The top bench drives ``pclk`` at 10 ns and ``clk`` at the design's
       period. At 0.909 ns (0.910 ns at 1 ps resolution) the ratio is about
       10.99, and the busy probe of ``steer_busy``, which assumes exactly ten,
       drifts by one edge about every 91 ``pclk`` cycles.
     - serious
     - A C0 bench patch changes only the clock generation: ``pclk`` is the
       whole number of ``clk`` periods nearest 10 ns, eleven at 0.909 ns, with
       its edges counted from ``clk``. Every check stays.
     - ``steer_busy`` on C0's RTL and netlists at 0.909 ns
     - failed without the patch, passed with it (c0-bench-1); passed on the
       netlists in top-c0-2

A minor finding: the core's half-cycle budget at 0.909 ns is 0.4545 ns, not
0.455 ns. The constraints derive it from the period, and the C0 core's
configuration gives 0.4545 ns.

Grade P0, low power at 1.0 GHz
------------------------------

The P0 section of the specification was reviewed against the requirements,
the interface document, B0's RTL and B0's sign-off reports, for savings that
were counted wrongly, goals that the top cannot meet and behaviour at the pins
that gating could change. The specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - DR-23
     - The saving of the bank write clocks counted one write in four cycles.
       The writeback writes a bank's vector result in phase 3 and its scalar
       result in phase 0, and dispatch and texel returns write it as well, so
       the write clock runs in far more cycles.
     - serious
     - The SRAM gates are restated port by port from the enables of the RTL,
       with the duty of each port measured on B0's RTL.
     - the project's duty figures beside the P0 core's sign-off
     - measured in p0-measure-1 and p0-checks-1: bank reads 53 to 57%, writes 39
       to 42%, and P0's pins take those edges and no others; SRAM views
       30.55 mW in core-b0-6 and 15.20 mW in core-p0-2
   * - DR-24
     - B0's top draws 6.91 mW in its own cells, and its spine and strip stages
       already load only when valid. Cores at 46.0 mW give a top of
       8 × 46.0 + 6.91 = 374.9 mW, over the goal of 374 mW.
     - serious
     - The core goal is 45.8 mW. The top takes each core's power from the P0
       core's sign-off report.
     - the power goals of the P0 core and top sign-off
     - core 37.5 mW in core-p0-2; top in top-p0-1
   * - DR-25
     - The placeholder SRAM views draw 5.39 mW per register-file SRAM on their
       clock pins alone, where the specification assumes 1.5 mW for the whole
       macro. A 15% cut of the total measures the placeholder, not the
       design.
     - serious
     - The total is documented as an estimate that rests on the placeholder
       views. A second goal holds the core's cells to at most 13.0 mW, about
       10% below B0's, and the top records its own cells.
     - the cell power goal of the P0 core's sign-off, the README and the
       integration notes
     - cells 12.97 mW in core-p0-2 (13.0 mW at most), with the basis stated in the
       README and integration notes
   * - DR-26
     - The interface document gives the old value for a uniform read in the
       cycle a load writes the same uniform. With a gate on each of the
       uniform SRAM's two pins, that outcome rests on the skew between two
       gated clocks, which no Liberty arc, gate-level run or timing check
       sees.
     - serious
     - The uniform SRAM's two pins share one gate. A bank's pins may have a
       gate each, because no cycle reads and writes one bank address, which an
       assertion in the core RTL on each bank's ports shows in every bench
       run.
     - the locked benches on P0's RTL and netlists, and the same-address
       assertion on the RTL
     - passed in p0-bench-1 (11 core and 12 top tests on P0's RTL, the
       assertion never fired, and it failed once on a forced same-address
       write); the benches passed on the netlists in core-p0-2 and top-p0-1
   * - DR-27
     - A0's clock gate wrapper opens every gate while its domain's reset is
       asserted. The SRAMs have no reset, so a core held in reset would still
       clock all its SRAM pins (29.6 mW per core, 237 mW per cluster), and an
       idle figure taken in reset would show no saving.
     - serious
     - The SRAM gates carry no reset term and their enables come from
       registers that reset to 0. The idle figure is taken after reset with
       no fragment.
     - the four-state run after reset on P0, and the project's idle power
       figure
     - four-state runs pass on P0 (p0-checks-1); idle after reset 12.9 mW against
       B0's 45.9 mW

Revisions D0 and D1, spare cells and a metal-only change
--------------------------------------------------------

The findings below concern the D0 and D1 section of the specification. Each
rests on P0's RTL, B0's ECO scripts or the sign-off's frozen-layout check, and
the specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - DR-28
     - Fill in this flow is filler and decap cells, which lie in the base
       layers, and the sign-off's base-layer check wants the same cells in the
       same places, fill included. B0's ECO scripts remove and re-place the
       fillers and add hold cells, so a D1 made with them would fail that
       check.
     - serious
     - D1 adds, removes, moves, resizes or re-places no cell and runs no repair
       that adds cells. It has an ECO script of its own.
     - the frozen base-layer check against D0's routed databases in both D1
       sign-offs, and the comparison of D0's and D1's GDS by layer
     - passed: ``[frozen]`` with base layers, 0 changes, in core-d1-1 and
       top-d1-1, and in core-d1-2 and top-d1-2 on D0's top with the ready
       mend; D0's and D1's GDS equal in every base layer and placement at
       both levels, with no cell moved, added or removed (d1-flow-1,
       d1-flow-2)
   * - DR-29
     - The only saturation signal, ``f2i_saturate``, is formed in the F2I's
       first stage and is true for infinities and for −32768.0, while the
       overflow bit is recorded three stages later. A metal change would need
       three spare flops in line behind the execute gate, whose clock the
       free-running spare flops do not share, so equivalence would fail on
       their clock enables. Tapping ``f2i_saturate`` would also flag
       infinities and an exact −32768.
     - serious
     - D0 carries a finite-clip bit in kept registers behind the execute gate
       to the stage that forms ``result_overflow``. D1 joins it there with
       one spare gate.
     - D1 core bench cases at ±32752, +32768, −32768.0, ±65504, ±inf and NaN,
       each with ``rnd`` 0 and 1, and the equivalence check of D1's netlist
       against D1's RTL
     - passed in core-d1-1 and core-d1-2: the core bench's ``d1_clip`` run (22 phases, the
       listed inputs and −32800, each with ``rnd`` 0 and 1) fails on D0's RTL
       and passes on D1's RTL and netlists, and D1's routed netlist is proved
       equal to D1's RTL (7,157 of 7,157 registers)
   * - DR-30
     - A return into a full buffer opens the gate of the unread head entry and
       advances the write pointer, so the oldest return is lost and the new
       one is delivered twice. The netlist has no full compare, only a
       simulation assertion. Building one with the sticky bit and its read
       term would take about 15 spare cells, five of them XOR-like, across the
       100 um between the buffer and the register map, where x1 spares miss
       setup.
     - serious
     - D0 computes full, blocks the write and the pointer's advance, and keeps
       a registered overrun pulse beside the register map. D1 builds only the
       sticky bit and its read term.
     - P0's benches unchanged on D0, and D1 top bench cases for a return
       beyond the credits, a clear, a set in the cycle of a clear, and reset
     - passed: P0's benches on D0's RTL and netlists (core-d0-2, top-d0-2,
       and core-d0-3, top-d0-4 with D0's bench patch); in top-d1-1 and
       top-d1-2 the top run ``apb`` with ``then=d1`` sends 96 returns beyond
       the credits, 48 of them dropped, and checks the bit, its clear and reset;
       the register map bench checks a set landing in the cycle of the clear
       (``make d1-register-map``, 447 checks)
