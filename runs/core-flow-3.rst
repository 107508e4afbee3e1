core-flow-3
===========

In ac3f87b the clock tree stage repairs slew and load with the case analysis on scan_en lifted and a
margin of 20%, and the route stage does the same on the global routes with 10%, before timing
repair. The layout was rebuilt from the floorplan (``make core-gds core-views core-picture``, eight
threads). This is the layout that core-signoff-2 judges.

.. list-table:: Timing by stage (ps)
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
     - 1 setup, 286 and 497 hold
   * - 4_cts
     - 30.5
     - 25.1
     - 315.6
     - 8.0
     - 0
   * - global routes
     - -8.6
     - 24.2
     - 328.1
     - -6.2
     - 1 setup, 4 hold
   * - global routes, repaired
     - 51.3
     - 31.9
     - 320.6
     - 11.3
     - 0
   * - 6_final, extracted
     - 58.9
     - 30.2
     - 322.6
     - 10.6
     - 0

Slew repair after the tree swapped the INVx1 that drives eight INVx4 in the scan_en tree for its
LVT twin, and on the global routes it buffered and resized five nets. The scan_en port drives five pins, and no net of its tree
more than 29.

Global routing ended without overflow. The first routes were short of 5,797 tracks on 3,910 gcell
edges, and five rounds cleared them. Usage was 13% on M2, 21% on M3, 27% on M4 and 14% on M5. The
tightest gcells, (71.8, 95.8) to (74.1, 98.0) um, asked for 118% of what detailed routing fills with
ease, and 2.1% of the die was over 100%. That spot lies over the upper end of bank 1, where wires
from the collector channel turn east round the macro. Detailed routing went from 4,259 markers in
its first pass to none. The routed database had 0 rule markers, 0 antenna violations and 0 wiring
faults.

.. list-table:: Result
   :header-rows: 1

   * - Figure
     - Value
   * - design area (cells, taps, macros)
     - 7,774 um², 51% of the core
   * - cells, fill and taps aside
     - 30,606, of which 2,197 HB delay cells and 516 clock buffers
   * - threshold mix, by instance
     - RVT 91.7%, LVT 6.1%, SLVT 2.1%
   * - clock tree
     - 510 buffers, latency 266 to 282 ps, skew 15.8 ps, register slew at most 49.9 ps
   * - wire
     - 221,094 um
   * - wall time
     - floorplan 4 s, grid 2 s, place 28 s, tree 30 s, route 70 s, final 6 s, GDS 8 s, picture 5 s,
       three views 12 s

``make core-equiv`` proved the routed netlist equal to the RTL with scan_en at 0 (exit 0). The
floorplan check misses its utilisation target on the routed layout, 50.7% against 48 ± 2%, and
meets all 20 targets on the placed one.

Two checks of the stages were shown to fail on bad input. With 80% of M2 to M5 cut from global
routing, the route stage stopped at the global route (GRT-0116, total overflow 127,396) and wrote no
database. Given only the RVT cell GDS, ``flow/gds.py`` named every LVT and SLVT cell as having no
drawn layout, exited 1 and wrote no GDS.
