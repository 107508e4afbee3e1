top-flow-2
==========

The layout of top-flow-1 rebuilt at ``2b131cd`` with the three mends that top-signoff-1 and the
first check of them (top-signoff-2) asked for: the rows start one row height above the south edge,
the scan outputs are bounded in func like the scan inputs, and the top grid has M6 straps every 2.7
um and M7 straps every 10.8 um in place of 10.8 and 21.6 um. Same core (views of 01:28), eight
threads, ``make top-synth`` to ``top-flat``.

Before the grid change, OpenROAD's drop analysis of the grid with 54.2 mW drawn by each core (its
own sign-off figure) gave 3.56% on VDD, as sign-off had found. With the same load it gave:

.. list-table:: Static drop on VDD by grid, cores only
   :header-rows: 1

   * - M6 pitch
     - M7 pitch
     - Drop
   * - 10.8 um
     - 21.6 um
     - 3.56%
   * - 5.4 um
     - 21.6 um
     - 2.46%
   * - 10.8 um
     - 10.8 um
     - 2.76%
   * - 5.4 um
     - 10.8 um
     - 1.88%
   * - 2.7 um
     - 21.6 um
     - 1.36%
   * - 2.7 um
     - 10.8 um
     - 0.92%, and 0.92% on the routed layout

Wider straps did less than closer ones (M6 at 0.544 um and 5.4 um, 1.66%), and the kit's width table
allows no M6 or M7 strap over 0.544 um. The new grid takes a quarter of the M6 tracks, where signals
used 2.2%.

.. list-table:: Timing of the top by stage (ps; cores by their views)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
     - Failing ends
   * - tree and branch delays, before repair
     - 269.2
     - -68.9
     - 545.1
     - -40.0
     - 27 setup (scan outputs), 409 and 913 hold
   * - 4_cts
     - 235.7
     - 19.2
     - 540.4
     - 8.0
     - 17 setup (scan outputs, -787 ps in all)
   * - global routes
     - 186.3
     - 9.4
     - 570.7
     - -3.5
     - 6 setup, 7 hold
   * - global routes, repaired
     - 186.2
     - 10.6
     - 568.9
     - 8.0
     - 1 setup (-1.7 ps)
   * - detailed routes, extracted
     - 192.8
     - -9.6
     - 595.3
     - -5.4
     - 2 and 2 hold
   * - 6_final, extracted
     - 197.3
     - 29.3
     - 592.4
     - 15.7
     - 0

The worst setup figures are those of the first path group; the failing setup ends before routing are
the scan outputs under their new func bound, from chain ends in the upper rows to the south edge,
which repair on the global routes closed.

Global routing ended without overflow (first routes short of 3,485 tracks on 1,695 gcell edges,
tightest gcells 114% of easy fill at (153.9, 238.3) um, 0.2% of the die over 100%). The climb took at
most 836 nets on the 2,319 vertical tracks of M3, M5 and M7 in the spine (36%, between rows 2 and 3).
Detailed routing went from 2,496 markers to none, and from 92 to none after the hold repair on
extracted routes; 0 rule markers and 0 antenna violations remain.

.. list-table:: Result
   :header-rows: 1

   * - Figure
     - Value
   * - design area (cells, taps, cores)
     - 139,865 um² of a 165,472 um² die
   * - cells, fill and taps aside
     - 35,559 (5,883 um²), of which 3,981 HB delay cells, 1,350 clock cells and 577 port buffers
   * - threshold mix, by instance
     - RVT 93.6%, LVT 5.2%, SLVT 1.2%
   * - wire
     - 513,467 um
   * - clock
     - aligned to 513.9 ps at the slow corner; after extraction the rows' stages stand 10.0 ps early to
       5.0 ps late of their cores' port registers by the view (slow) and 7.5 to 16.9 ps early (fast)
   * - wall time
     - floorplan to placement 17 s, tree 55 s, route 49 s, final 14 s, GDS and picture 96 s, flat
       timing of both modes 88 s

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
     - Worst link skew, slow / fast
   * - func
     - 197.3
     - 29.1
     - 582.1
     - 8.2
     - -16.0 / 22.2 (``u_core0``)
   * - shift
     - 5,301.3
     - 29.1
     - 5,582.1
     - 8.2
     - -16.0 / 22.2
