core-flow-1
===========

The first run of the committed stages took the core from synthesis to GDS and block views
(``make core-final core-gds core-views``, eight threads). Synthesis ran again because
``tools/tools.mk`` had changed, and gave the same 25,964 cells. The layout scripts were those of
e0cd8e3, built from the working tree just before it was committed.

.. list-table:: Timing by stage (ps; slow corner setup, fast corner hold, worst of both for hold)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
     - Failing ends
   * - tree, before repair
     - -4.0
     - -61.4
     - 306.5
     - -40.3
     - 1 setup, 288 and 497 hold
   * - 4_cts
     - 33.7
     - 25.1
     - 313.5
     - 7.9
     - 0
   * - global routes
     - 18.2
     - 22.9
     - 326.5
     - -1.7
     - 1 hold
   * - global routes, repaired
     - 43.6
     - 32.2
     - 326.5
     - 11.0
     - 0
   * - 6_final, extracted
     - 44.7
     - 31.4
     - 333.2
     - 9.6
     - 0

TNS was 0 at both corners after every repair.

The tree has 510 buffers, a latency of 266 to 282 ps and 15.8 ps of skew, with at most 49.9 ps of
slew at a register. Hold repair added 1,326 cells after the tree and 757 on the global routes, most
of them HB delay cells on link inputs and SRAM inputs.

Global routing ended without overflow. The first routes were short of tracks on a few thousand
gcell edges, and five rounds cleared them. The congestion report stayed empty because no gcell
overflowed. The usage was 13% on M2, 21% on M3, 27% on M4 and 14% on M5. The tightest gcells,
(45.6, 61.6) to (47.9, 63.8) um, asked for 116% of what detailed routing fills with ease, and 2.1% of
the die was over 100%. That spot is the pin edge of the west bank column where the two banks meet,
where the operand collector's read data leave the banks. Detailed routing started from this, and
ended with no marker after 51 s. The check of the routed database found 0 rule markers, 0 antenna
violations and 0 wiring faults.

.. list-table:: Result
   :header-rows: 1

   * - Figure
     - Value
   * - design area (cells, taps, macros)
     - 7,770 um², 51% of the core
   * - cells, fill and taps aside
     - 30,624
   * - wire
     - 220,848 um, 314,110 vias
   * - wall time
     - floorplan 3 s, grid 3 s, place 25 s, tree 22 s, route 66 s, final 7 s; GDS, picture and
       views 39 s

Unchecked here: the equivalence of this netlist (core-flow-3 has it) and the views at the top.
