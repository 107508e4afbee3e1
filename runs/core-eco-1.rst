core-eco-1
==========

The B0 core is A0's routed core (core-flow-5, as rebuilt by ``make core-gds core-views``) with the
revision's logic brought in by script (``make b0-eco b0-gds b0-views``). The patched RTL is
resynthesized with A0's script and kept registers, and ``flow/eco/cone.py`` takes from that netlist
the cells between registers that both netlists hold: the F2I rounding level ``u_scalar.u_f2i_round``,
the new flag register ``u_status.overflow_q`` and the gates in front of both and of ``sts_word[15]``.
``flow/eco/edit.tcl`` adds them to the database, places them in free sites with every A0 cell
locked, and routes them globally. Three rounds were needed before the route was detailed.

Rounds
------

In the first round the rounding was written as the specification's sum,
``final_value + (sign ? -up : up)``. Synthesis met its own ideal-clock estimate with 90 ps to spare
and built the sum as a ripple of 13 full adders. Once placed, the path from ``final_rnd`` to the
scalar result missed by 460 ps at the slow corner on the global routes. The ripple took 660 ps, the
``final_rnd`` register stands 70 um east of the others, beside decode, and A0's result select
(OA332 and NAND2) was not built for a late input.

::

    5_eco_global: corner slow setup -460.5 setup_tns -3383.1 setup_failing 12 hold 33.1 hold_tns 0.0 hold_failing 0
       1   11.9  164.9  150.9  625.0 v eco_b0__32841_/Y (INVx1_ASAP7_75t_R)
       1    1.1   80.0   31.9 1515.0 ^ u_scalar.u_f2i_round._072_/SN (FAx1_ASAP7_75t_L)

The RTL patch now forms the step as an XOR of each bit with ``up`` and the AND of the lower bits,
built in four levels of doubling span. Without ``keep`` on the levels, synthesis folded them into one
AND chain again (210 ps at its estimate); with it, the F2I stage has 431 ps at the estimate and the
rounding level 86 cells. Both forms gave the same result as a reference on all 65,536 inputs in both
rounding modes.

In the second round the F2I paths met, and the flag missed by 20.2 ps. Its set gates had been
placed between the writeback's and the lanes' registers and the status register, about 100 um
apart, and each single-drive gate drove a long wire.

::

    5_eco_global: corner slow setup -20.2 setup_tns -20.2 setup_failing 1 hold 37.2 hold_tns 0.0 hold_failing 0
     Endpoint: u_status.overflow_q$_SDFF_PP0_   Startpoint: u_writeback.vector_pipe_q[7][8]$_SDFF_PP0_

In the third round the global routes are repaired with every A0 cell held by ``set_dont_touch`` and
the clock tree left alone. Setup repair sized 11 new cells up and added 2 buffers. The first try
also ran hold repair with A0's margin of 8 ps, which met no failing end but padded 881 A0 ends
that meet hold narrowly with 517 delay cells. Hold repair now runs only where hold fails, and did
not run.

::

    5_eco_repaired: corner slow setup 40.7 setup_tns 0.0 setup_failing 0 hold 37.3 hold_tns 0.0 hold_failing 0
    5_eco_repaired: corner fast setup 299.2 setup_tns 0.0 setup_failing 0 hold 11.6 hold_tns 0.0 hold_failing 0
    eco: 134 cells added, 2 removed, 0 resized, 0 moved
    route: 0 rule markers, 0 antenna violations

Cells
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
   * - rounding level ``u_scalar.u_f2i_round``
     - 86
   * - inverters giving the rounding level its inputs from the registers' QN
     - 21
   * - inverters giving A0's result select the complement of each rounded bit
     - 16
   * - flag register (scan flop ``SDFHx1``)
     - 1
   * - gates of the flag's set, clear and reset, and the ``sts_word[15]`` driver
     - 8
   * - buffers of setup repair
     - 2
   * - added
     - 134
   * - removed (the buffer and tie cell that held ``sts_word[15]`` low)
     - 2
   * - moved, resized
     - 0

The flag register is clocked from ``clknet_leaf_89_clk``, which clocks most of the status register,
takes its scan enable from the status register's ``net167``, and joins the chain behind
``u_status.count_q[7]``, 0.5 um away, which is one flop longer. The shift simulation passed on all
four chains (``make b0-scan-shift``: 7,100 flops, 0 mismatches). 301 nets were rerouted.

Timing
------

Paths through the changed logic, from ``flow/eco/paths.tcl`` on each routed core with its own
extracted parasitics, both corners in one session (ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS A0
     - Setup SS B0
     - Setup FF B0
     - Hold SS B0
     - Hold FF A0
     - Hold FF B0
   * - F2I final stage into the scalar result
     - 544.3
     - 156.4
     - 566.0
     - 168.9
     - 41.4
     - 72.5
   * - into the flag
     -
     - 203.1
     - 573.8
     - 67.3
     -
     - 24.0
   * - out of the flag (``sts_word[15]``, scan)
     -
     - 198.9
     - 347.7
     - 75.6
     -
     - 27.6
   * - into the sticky status bits
     - 335.1
     - 279.2
     - 603.2
     - 62.7
     - 22.1
     - 22.1

The worst F2I path of B0 starts at ``final_rnd``, whose wire from decode remains. The sticky bits
lose 56 ps because the reset register's output also drives the flag's reset inverter.

.. list-table:: The whole core (ps)
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - setup SS, final report
     - 50.3
     - 50.3
   * - hold FF, final report
     - 8.9
     - 8.7
   * - setup SS, sign-off (core-signoff-5, core-b0-2)
     - 56.1
     - 56.1
   * - hold FF, sign-off
     - 8.8
     - 8.6
   * - placed cells
     - 30,448
     - 30,580
   * - utilisation
     - 47.98%
     - 48.05%

Sign-off run core-b0-2 (``--only`` placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, size, equiv, rtl, structure,
crossings, frozen, goals) passed all 19 checks that ran, with antenna N/A. It proved the routed
netlist equal to the B0 synthesis and to the B0 RTL, found ports, pins, pin order, outline,
placement and clock tree unchanged but for the three listed cells, and measured
``eco_cells`` = 134 of the 300 allowed. Run core-b0-3 (``--only`` drc, lvs, lock, rebuilt, levels,
faults) passed DRC on the B0 stream, on the 36 of 169 windows that the deck drew, and the traced LVS;
the other four had nothing to judge.

Whole run
---------

Run core-b0-5 is the whole sign-off of the B0 core (``--record``), with the B0 model, bench and design
files of commit ``2313882`` applied by ``make b0-src``. It gave SIGNOFF PASS: 28 checks passed, and
lock, antenna, rebuilt, levels, faults and record had nothing to judge (record wrote 15 figures to
``runs/signoff.csv`` under ``fsc_core-b0``).

::

    PASS  bench        14 of 14 items passed, 956 s
    PASS  gatesim      22 of 22 items passed, 1483 s
    PASS  mutants      2 of 2 items passed, 1696 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fsc_core-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

All eleven bench runs pass on the B0 RTL, among them ``b0_round``, ``b0_flag`` and ``b0_reset``, and
on the synthesized and the routed netlist from three random starts and from all ones. Coverage is
99.4% of lines and 98.6% of branches, and the mutation check caught 28 of 30 and all 20 in control
logic. The workload draws 54.2 mW at TT, with a static drop of 0.73% on VDD and 0.70% on VSS.
Setup is 56.1 ps at SS and hold 8.6 ps at FF, as in core-b0-2.

Run core-b0-4, the whole run less the bench and its checks with A0's bench, passed the same 22
checks and failed only record, which had no ``fsc_core-b0`` figures before core-b0-5.

Fourth round: a buffer at the flag's pin
----------------------------------------

The top of B0 failed the electrical check on the new output in run top-b0-1 (``--only``, top at
``40dd5ab``). The flag's port was driven by the ECO's inverter among the status logic, which also
feeds the flag's hold gate, and at the top the wire continues up the spine to the register map::

    fail slew/func/SS: 4 pins over; worst _29060_/A 0.3403 ns (at most 0.32), u_core0/sts_word[15] 0.3392 ns (at most 0.32)

``flow/eco/edit.tcl`` now gives each new output a ``BUFx4_ASAP7_75t_R`` of its own, placed at the pin
before the other new cells gather, while the inverter keeps the inner net. The round adds one cell::

    eco: 135 cells added, 2 removed, 0 resized, 0 moved
    6_final: corner slow setup 50.3 ... hold 19.1
    6_final: corner fast setup 326.2 ... hold 8.8
    route: 0 rule markers, 0 antenna violations

The paths through the changed logic after the fourth round (``flow/eco/paths.tcl``, ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS, third round
     - Setup SS, fourth round
     - Hold FF, third round
     - Hold FF, fourth round
   * - F2I final stage into the scalar result
     - 156.4
     - 156.4
     - 72.5
     - 72.5
   * - into the flag
     - 203.1
     - 212.3
     - 24.0
     - 24.0
   * - out of the flag (``sts_word[15]``, scan)
     - 198.9
     - 184.5
     - 27.6
     - 28.4

The flag's output now takes the buffer's delay to the pin and still has 184.5 ps at SS against the
core's half-period budget.

The first build of this round moved the port's bterm to a new net and left the old net, named
``sts_word[15]``, on the flag's logic. In the written netlist that name is the port's bit, so the
sign-off's structure check found a loop through the flag's inverter and two drivers on the port. The
port now keeps its net, the logic moves to ``eco_b0_sts_word_15_flag``, and the check passes.

Runs core-b0-2 to core-b0-5 above were made on the third round (134 cells). The fourth round is
signed off by the whole run core-b0-6 (``build/signoff/fsc_core-b0``, at ``7f6386c``)::

    PASS  frozen       7 of 7 items passed, 316 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fsc_core-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

with 135 cells added, 2 removed, none moved or resized, 317 nets rerouted, setup +56.1 ps at SS and
hold +8.7 ps at FF, 54.2 mW and 0.73% of static drop, coverage 99.4% of lines and 98.6% of
branches, and 28 of 30 mutants (20 of 20 in control).

Not checked here
----------------

The rounding was also checked by a reference on every input of the scalar unit, outside the
project's benches. The top of B0, which takes this core's abstract, views and GDS, was not built.
