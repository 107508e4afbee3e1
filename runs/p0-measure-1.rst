p0-measure-1
============

Where B0's core power goes, read from the power step of its sign-off run core-b0-6
(``build/signoff/fsc_core-b0/power/instances.tsv``, ``func`` at TT over the whole workload, 3,672
ns), and how often each SRAM port is used on the workload, counted on B0's RTL. Both were taken
before P0's patches were written, to check the plan's estimates.

Power split
-----------

The instance table was grouped by cell and by the flow's instance names. The six SRAM views take
their power almost entirely as internal power on the clock pins, the same in every cycle.

.. list-table:: B0 core, 54.18 mW at TT (core-b0-6)
   :header-rows: 1

   * - Part
     - Instances
     - Power
   * - bank SRAMs ``u_bank0`` to ``u_bank3``, clock pins (``rclk`` and ``wclk``, 2.70 mW each)
     - 4
     - 21.56 mW
   * - uniform SRAM, clock pins (``rclk`` and ``wclk``)
     - 1
     - 5.39 mW
   * - program SRAM, clock pin
     - 1
     - 2.69 mW
   * - SRAM views, data pins and leakage
     - 6
     - 0.91 mW
   * - assumed SRAM power (4 × 1.5 + 2.5 + 0.8)
     -
     - 9.30 mW
   * - flops
     - 7,100
     - 6.75 mW
   * - clock buffers (``clkbuf*``)
     - 592
     - 3.07 mW
   * - clock gates
     - 145
     - 0.07 mW
   * - other logic (0.80 mW in 1,660 repair buffers, 0.22 mW in 1,991 hold cells)
     - 22,744
     - 4.44 mW

Cell leakage is 0.02 mW and the SRAM views' 0.77 mW. The cells total 14.33 mW
(``power_mw - macro_power_mw``). Of the 7,100 flops, 3,958 take more than 0.9 uW, the power of a
flop clocked in every cycle. The largest such groups are the link data registers (271 flops,
0.53 mW), the writeback's record pipelines (186, 0.33 mW) and the registers of the four lanes and
the scalar unit (1,698, 2.86 mW).

SRAM port duty
--------------

A monitor bound into ``fsc_core`` counted, from reset release to the end of the core bench's
``workload`` test (3,743 cycles), the cycles in which each port's enable is high in B0's RTL. The
monitor and its table are now ``tb/power/sram_clock_monitor.sv`` and ``make power-figures-b0``,
which gives the same counts:

.. list-table::
   :header-rows: 1

   * - Port
     - Cycles
     - Duty
   * - bank 0 to 3, read
     - 2,062, 2,055, 1,993, 2,131
     - 53 to 57%
   * - bank 0 to 3, write
     - 1,516, 1,522, 1,468, 1,564
     - 39 to 42%
   * - bank read and write in one cycle (other addresses, counted by the first form of the
       monitor)
     - 1,255, 1,254, 1,208, 1,301
     -
   * - uniform SRAM, read or write
     - 1,015 (999 reads, 16 writes)
     - 27%
   * - program SRAM
     - 3,100
     - 83%

The workload issues 3,000 instructions. Every one of them carries a vector and a scalar operation
slot, so gating the lanes by vector operation alone would save nothing over gating by valid.

The sign-off's power window is the workload's 3,672 ns, the bench reports 3,752 cycles for its
whole run, and the monitor counts the 3,743 cycles from reset release to the end. The duties here
are over the monitor's window, ramp and drain included.

Against the plan
----------------

The plan's savings rest on these counts. A bank's write clock runs in 39 to 42% of cycles, not in
one of four as first counted (DR-23), because the scalar, dispatch and texel-return writes come
on top of the vector results. Gating every SRAM port by its enable saves about
15.6 mW over the workload (banks 11.3, uniform 3.9, program 0.5), well above the 8.4 mW that the
core goal needs. The cells need 1.33 mW less, and the flop groups above that idle in part of the
workload offer about 1.0 mW by gating alone, so the cell goal was expected to be close.
