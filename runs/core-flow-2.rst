core-flow-2
===========

The clock tree stage of e088272 puts a BUFx2 at every link input whose net reaches anything but a
register, a buffer or a delay cell. Six inputs were buffered: the five that core-signoff-1 named and
``rst_n``. The layout was rebuilt from the floorplan (``make core-gds core-views``).

.. list-table:: Timing by stage (ps)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - 4_cts
     - 33.7
     - 25.1
     - 313.5
     - 7.9
   * - global routes
     - 14.2
     - 21.3
     - 328.5
     - -3.2 (1 end)
   * - global routes, repaired
     - 35.7
     - 32.6
     - 328.5
     - 11.0
   * - 6_final, extracted
     - 39.8
     - 31.8
     - 333.6
     - 10.1

Global routing ended without overflow. Detailed routing left no marker, and the design area was
7,769 um² (51%) with 30,643 cells.

``make core-equiv`` proved the routed netlist, with its tree, repairs and port buffers, equal to the
RTL with scan_en held at 0 (exit 0, 17 s). The floorplan check passed on ``3_place.def`` (49.1%)
and missed one target on ``6_final.def``: utilisation 50.7% against 48 ± 2%. The tree and hold
repair add about 1.6 points, which the outline rule, set for the placed core, does not foresee.
