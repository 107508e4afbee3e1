top-flow-1
==========

The top from synthesis to GDS at ``7aa4b6f`` on the core of 129.33 um square (core views of 01:28),
with ``make top-synth top-place top-cts top-route top-final top-gds top-flat`` on eight threads.
The die is 294.786 x 561.33 um, with a 36.126 um spine, 11.07 um channels and a 10.8 um south strip.
This is the layout that top-signoff-1 judges.

.. list-table:: Timing of the top by stage (ps; cores by their views)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
     - Failing ends
   * - tree and branch delays, before repair
     - 258.2
     - -69.7
     - 552.5
     - -45.0
     - 423 and 1,025 hold
   * - 4_cts
     - 258.2
     - 16.3
     - 552.5
     - 8.0
     - 0
   * - global routes
     - 225.8
     - 6.4
     - 524.9
     - -5.5
     - 152 hold, fast
   * - global routes, repaired
     - 242.6
     - 16.2
     - 536.8
     - 8.2
     - 0
   * - detailed routes, extracted
     - 304.1
     - 6.0
     - 592.3
     - -1.6
     - 1 hold, fast
   * - 6_final, extracted
     - 303.8
     - 30.3
     - 592.9
     - 16.1
     - 0

Total negative slack is 0 at every stage after repair. The hold misses before repair are the south
ports and the climb between rows: port delays count from a reference register, with no common clock
path to share, so the 5% derates on about 500 ps of insertion at the slow corner take some 50 ps.

The clock tree aligns every register of the top and the cores' port registers to 514.0 ps at the
slow corner. The branch delays took 0 to 8 buffers each and ended within 10 ps of that aim. After
extraction the rows' stages stand at 506, 496, 473 and 462 ps (slow) and 302, 299, 291 and 294 ps
(fast): the trunk to rows 2 and 3 routed faster than estimated, so the rows drift up to 45 ps apart
at the slow corner, while each row stays with its own cores. The strip's registers average 494.4 ps
against 488.7 ps for all registers of the top (slow), and 293.6 against 295.7 ps (fast).

Global routing ended without overflow and detailed routing with 0 rule markers; top-route-1 gives
the congestion and the climb.

.. list-table:: Result
   :header-rows: 1

   * - Figure
     - Value
   * - design area (cells, taps, cores)
     - 139,863 um² of a 165,472 um² die
   * - cells, fill and taps aside
     - 36,019 (5,881 um²), of which 4,656 HB delay cells, 1,296 clock cells and 569 port buffers
   * - threshold mix, by instance
     - RVT 93.0%, LVT 5.0%, SLVT 2.0%
   * - wire
     - 509,374 um
   * - scan
     - 33 chains: 32 of 311 or 312 top flops behind a core chain, and 113 flops on pclk
   * - GDS
     - 247 cells; each core from its own stream, 199 of the 208 cells below it shared with the top
   * - wall time
     - synthesis 8 s, floorplan to placement 16 s, tree 40 s, route 31 s, final 9 s, GDS and
       picture 67 s, flat timing of both modes 62 s

Flat timing (``make top-flat``, ``flow/flat_timing.tcl``) reads the top's and the core's final
netlists, the top's parasitics and the core's for each of the eight copies, and times the cluster
with the top's constraints:

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
     - Worst link skew, slow / fast
   * - func
     - 316.7
     - 14.0
     - 590.5
     - 8.2
     - 25.2 / 23.9 (``u_core4``)
   * - shift
     - 5,316.7
     - 14.0
     - 5,590.5
     - 8.2
     - 25.2 / 23.9

Each core has 779 register-to-register links with its row's stage, and two more into clock gates,
which are left out of the skew. The port registers of the cores sit 0 to 16 ps later than their
stage on average, since the view's middle of the clock tree lies a little early of them.

The flat timing script was shown failing on bad input twice. With the top's SPEF given as the core's
it stopped at ``read_spef`` (STA-1644) with exit status 1. With a top netlist in which the clock
pins of ``u_core0`` and ``u_core1`` hang on the trunk ahead of their branch delays it exited 1 with
six misses: hold -125.4 ps (slow) and -82.8 ps (fast), and link skews of -194.2 and 107.5 ps.

``make top-picture`` writes ``doc/images/fsc_top.png`` from the final DEF.
