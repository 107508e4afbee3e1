core-flow-4
===========

The sign-off configuration now holds the routed core to its 48% utilization (46 to 50%), and
core-flow-3 ended at 50.7%. The outline had been sized at 48% for the cell area of the scan netlist,
and the clock tree, hold cells and repair then add about 9% to that area. Since 9cf8e8f the floorplan
sizes the outline for 1.09 times that area. The core grew from 123.7 um to 127.17 um square, and its
area from 15,332 to 16,172 um².

The larger core routed differently. Its first route, with the stages of ac3f87b, left two markers
that a second detailed route could not clear:

::

    violation type: Metal Spacing
    	srcs: net:VDD net:clknet_macro_u_bank1_u_macro
    	bbox = (67.9260, 96.5040) - (67.9450, 96.5280) on Layer M4

The kit's register files have their rclk pin 24 nm below one of their own M4 supply bars. The
router reached the pin from above and added a metal patch for the M4 minimum area, which ran from
the pin into the macro along that bar. The SRAM clock buffer now stands level with its macro's pins,
just past the rows' cut from the pin edge, and its wires enter the pins along M4. The route stage now
stops on any rule marker or antenna violation.

With the buffers moved, in ``build/fsc_core-try``, fast-corner hold fell from 10.6 ps on the
global routes to 2.0 ps after extraction, on a scan input and on scan paths between registers. A hold margin of 12 ps on the global routes
took 1,456 cells and still ended at 4.5 ps. The route stage now extracts the detailed routes, repairs
the ends that miss 8 ps (5 cells), and routes the touched nets again before fill.

.. list-table:: Timing by stage (ps)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - tree, before repair
     - 2.2
     - -54.3
     - 313.6
     - -39.7
   * - 4_cts
     - 38.5
     - 29.6
     - 305.3
     - 8.0
   * - global routes
     - 35.7
     - 27.8
     - 295.6
     - -2.4 (5 ends)
   * - global routes, repaired
     - 16.8
     - 32.4
     - 289.1
     - 10.6
   * - detailed routes, extracted
     - 24.3
     - 17.1
     - 317.0
     - 2.2
   * - 6_final, after the repair on extracted routes
     - 23.9
     - 29.1
     - 319.4
     - 8.2

TNS was 0 at both corners after every repair.

Global routing ended without overflow. The first routes were short of 5,345 tracks on 3,932 gcell
edges, and five rounds cleared them. Usage was 12% on M2, 20% on M3, 25% on M4 and 13% on M5. The
tightest gcells, (74.1, 27.4) to (76.4, 29.6) um, just below the lower end of bank 3, asked for 117%
of what detailed routing fills with ease, and 1.5% of the die was over 100%. Detailed routing went
from 3,113 markers in its first pass to none in 16 s. The routed database has 0 rule markers and 0
antenna violations.

.. list-table:: Result (commit 762ea3a)
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 127.17 x 127.17 um
   * - design area (cells, taps, macros)
     - 7,787 um², 48.2% of the core (46.5% after placement)
   * - cells, fill and taps aside
     - 30,797, of which 2,246 HB delay cells and 689 clock buffers
   * - threshold mix, by instance
     - RVT 90.9%, LVT 7.3%, SLVT 1.9%
   * - clock tree
     - 683 buffers, latency 273 to 287 ps, skew 14.3 ps, register slew at most 43.0 ps
   * - wire
     - 218,771 um
   * - wall time
     - floorplan 3 s, grid 2 s, place 20 s, tree 27 s, route 37 s, final 6 s, GDS 11 s, picture 5 s,
       three views 18 s

The floorplan check meets all 20 targets on the placed and the routed layout, and ``make core-equiv``
proves the routed netlist equal to the RTL (exit 0).
