p0-checks-1
===========

The project's own checks and figures on P0, on the layouts of p0-flow-2, with ``make -k
p0-scan-shift-core p0-scan-shift-top p0-four-state p0-f2i-reserve p0-vt p0-top-flat``,
``make p0-handoff-sdc-core p0-handoff-sdc-top`` after core-p0-2 and top-p0-1, and ``make
power-figures-b0 power-figures-p0``. The same checks had passed on the layouts of p0-flow-1 (flat
timing hold +2.9 ps at SS and +7.2 ps at FF, SLVT 2.5% and 1.9%, F2I 260.6 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 4 core chains (1,776 and 1,777 flops, 7,107 in all) and 33 top chains (32 ``clk`` chains of
       2,087 to 2,089 flops, one ``pclk`` chain of 113) shift clean
   * - four-state from the shortest resets
     - 3 runs (core and top RTL, core netlist), no unknown control output or read count
   * - F2I final stage
     - 259.1 ps of setup slack at SS; all 27 kept registers present
   * - SLVT share
     - core 3.0% (925 of 30,841), top 1.9% (698 of 36,207)
   * - flat timing
     - met in ``func`` and ``shift`` at SS and FF: setup +37.5 ps, hold +9.2 ps (FF); spine-to-core
       skew at most 17.7 ps; 4 to 6 links of each core end at a clock gate's enable, against 1 to 3
       in A0, the others at the new link data gates
   * - hand-off constraints
     - 12 of 12 figures of each level within 5 ps of core-p0-2 and top-p0-1

Power figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - P0
   * - SRAM clock duty on the workload, bank 0 to 3 read
     - 100% (enable 55.1, 54.9, 53.2, 56.9%)
     - 55.1, 54.9, 53.2, 56.9%
   * - bank 0 to 3 write
     - 100% (enable 40.5, 40.7, 39.2, 41.8%)
     - 40.5, 40.7, 39.2, 41.8%
   * - uniform SRAM, each pin; program SRAM
     - 100%; 100% (enables 27.1%, 82.8%)
     - 27.1%; 82.8%
   * - flops behind a clock gate
     - 4,174 of 7,100 (58.8%)
     - 6,143 of 7,107 (86.4%)
   * - mean clock duty, gated flops; all flops
     - 21.4%; 53.8%
     - 37.7%; 46.1%
   * - clock gates
     - 145
     - 163
   * - core idle after reset at TT, 400 cycles, clock running, no fragment
     - 45.90 mW: SRAMs 39.66 (views 30.36), cells 6.24
     - 12.92 mW: SRAMs 10.07 (views 0.77), cells 2.84

The SRAM duty is counted over 3,743 cycles from reset release on the RTL with B0's core bench. The
gated flops' duties come from the sign-off's own gate-level activity, whose window differs, and
the SRAM gates' duties read there differ from the RTL's by up to 3 points (bank 2 read 56.2%
against 53.2%). Each P0
SRAM pin takes as many edges as its port has enabled cycles, so the gates take away every idle
edge and no used one. The gated flops' mean duty rises in P0 because the newly gated execute
units run in 84% of cycles. The idle run shifts zeros through the scan chains and clears the SRAM
models before reset, so that no unknown value is counted as a transition. Its failing cases
(``make power-figures-bad``) are rejected as expected.
