top-signoff-2
=============

Sign-off runs with ``--only``, each with an output folder of its own, on the mends of the two
failures of top-signoff-1 that lie in the top's layout and constraints.

The first (``--out build/signoff/fsc_top-fix1``, ``-j 4``, 35 min) judged the layout of ``bc434dd``,
whose rows start one row above the south edge and whose scan outputs are bounded in func. The
strip's ground rail no longer stood out (at most 3.5 mV in the strip, against 60.4 mV), and ``sdc``
passed all its items. But the core's own sign-off had passed by then, so the cores now drew their 54.2 mW each
(433.9 mW in all), and the drop at them failed:

::

    fail drop/VDD: 3.5673 % (at most 2), 25 mV at u_core0 (66.378, 75.465)
    fail drop/VSS: 3.4599 % (at most 2), 24.2 mV at u_core0 (66.57, 75.465)

OpenROAD's drop analysis with the same load gave 3.56% on the same grid, and the grid variants of
top-flow-2 led to M6 straps every 2.7 um and M7 straps every 10.8 um (``2b131cd``).

The second (``--out build/signoff/fsc_top-fix2``, ``-j 6``, 1 h 8 min, at most 9.5 GB in one
process) judged that layout on equiv, structure, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions. Every item of
every check passed; the checks failed only on pending rows that still named an unrouted top, which
the sign-off configuration has since dropped. A run of ``levels`` alone then passed, the core's whole
run having passed on the same GDS.

.. list-table:: Figures, top-signoff-1 and the second run
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - fsc_top-fix2
   * - setup slack, func, SS / TT / FF
     - 97.9 / 205.3 / 273.3 ps
     - 48.4 / 197.6 / 263.4 ps
   * - hold slack, func and shift, SS / TT / FF
     - 29.4 / 16.9 / 7.3 ps
     - 27.9 / 19.3 / 11.3 ps
   * - clock latency (SS), skew, port skew, slew
     - 498.3, 35.5, 14.6 ps, 33.3 ps
     - 500.7, 28.1, 15.5 ps, 29.7 ps
   * - static drop, VDD / VSS
     - 0.46% / 8.63% (cores drew nothing)
     - 0.93% / 0.87% (cores at 54.2 mW)
   * - power on the workload
     - 7.24 mW
     - 441.6 mW, 433.9 of it in the cores
   * - drc markers judged, stock markers
     - 0, 109,176
     - 0, 126,566
   * - lvs opens and shorts, router markers
     - 0, 0
     - 0, 0
   * - placed cells, cell area, utilisation
     - 36,019, 5,881 um², 84.5%
     - 35,559, 5,883 um², 84.6%

The worst setup end is now ``scan_out[27]``, from a row-3 register to the south edge under its new
one-period bound (48.4 ps at SS); the worst inside the clk domain is ``color_ready`` into the strip's
color skid gate (75.5 ps). The worst hold ends are links from ``u_core4`` and ``u_core5`` into row 2
(SS, TT) and the climb from row 0 to row 1 (FF).

Not rerun on this layout: the function checks (design, bench, coverage, mutants), rtl, crossings,
gatesim and record. gatesim failed in top-signoff-1 on the synthesized netlist as on the final one,
on a core assertion at the first clock edge, and record waits for a run with ``--record``.
