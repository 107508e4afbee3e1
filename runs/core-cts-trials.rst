core-cts-trials
===============

The first clock trees of the core were built from the placed database of 296e6e5 with the new
clock tree stage in the working tree, in ``build/fsc_core-try``. The register tree was built on
BUFx4, BUFx8 and BUFx12f (LVT) under a BUFx16f root, with ``-max_skew 25`` and ``-max_slew 50``
and clock wires priced as M5. The SRAM clock pins were taken off ``clk`` before the tree and hung
on it afterwards. Two questions were settled: where the SRAMs hang, and what pads hold.

::

    [INFO CTS-0901]  Latency 292.9 - 308.7 ps, skew 15.8 ps, largest slew at a register 50.0 ps, wire 14164 um
    network latency u_bank2.u_macro/rclk   395.07 (max)

In the first trial each SRAM's pins joined the leaf net nearest to them. Each pin loads 25 fF, so
a pair weighs as much as a full leaf, and the SRAMs were clocked up to 395 ps against at most 317 ps
at the registers. The nearest leaf of two banks was also behind a clock gate, which would have
stopped the SRAM clock whenever that gate closed. Each SRAM now gets a BUFx12f of its own on the
input net of the nearest leaf buffer of the free-running tree. The search for leaves stops at
clock gates.

After the tree, with the port delays re-read against the mean arrival, hold failed at 288
endpoints at the slow corner and 496 at the fast one: 288 link inputs (-54 ps worst), 135 SRAM
inputs (-37 ps) and 96 scan inputs (-17 ps). The inputs fail because the constraints give them a
minimum delay of 0 at the reference register, and the early and late derates open about 27 ps
between that register's clock and the capturing register's.

.. list-table:: Hold repair after the tree (margin 8 ps)
   :header-rows: 1

   * - Cells allowed
     - Hold cells
     - Slow setup / hold (ps)
     - Fast hold (ps)
     - Design area (um²)
   * - buffers
     - 2,005
     - 45.8 / 19.4
     - 8.0
     - not kept
   * - buffers and HB1xp67 to HB4xp67
     - 1,197
     - 45.8 / 17.1
     - 8.0
     - 7,711 (50%)

The platform bars the HB delay cells through its ``*xp*`` pattern. They are allowed for hold
repair alone. These trials ran on the first floorplan, whose SRAM origins were later moved by up
to 24 nm (see core-route-access), so their figures are not those of the committed flow.
