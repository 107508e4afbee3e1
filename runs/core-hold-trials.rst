core-hold-trials
================

About 2,100 hold cells, a fifteenth of the core's cells, go into the routed core, and hold repair on
the global routes alone added some 880 cells to fix 82 ends. Repair of hold pads ends that already
meet the margin too, and keeps that padding in hand. These trials ran the clock tree, route and final
stages of e088272, with the slew repair of core-flow-3 in the working tree, in
``build/fsc_core-try``, to see whether fewer cells would do.

.. list-table:: Variants (ps; hold cells after the tree and on the global routes)
   :header-rows: 1

   * - Variant
     - Hold cells
     - Final slow setup
     - Final fast hold
     - Design area (um²)
   * - margin 8 ps, padding in hand (kept)
     - 1,308 + 887
     - 58.9
     - 10.6
     - 7,774
   * - as kept, setup repair of few cells on the global routes
     - 1,308 + 886
     - 41.3
     - 10.4
     - not kept
   * - margin 8 ps, missed ends only
     - 1,168 + 105
     - 25.1
     - 5.8
     - 7,722
   * - margin 14 ps, missed ends only
     - 1,737 + 270
     - 35.3
     - 7.3
     - 7,765

Repairing missed ends only saves about 900 cells, but the fast-corner hold then ends at 5.8 ps in
the flow. Sign-off read hold 5 ps worse than the flow in core-signoff-1, and flat timing at the top
is expected to take 4 to 6 ps more, so that margin is too thin. A margin of 14 ps on missed ends
costs as many cells as the default and ends lower. The setup repair of few cells on the global
routes changes no hold cell count and loses 18 ps of setup. The default repair with a margin of
8 ps stays.
