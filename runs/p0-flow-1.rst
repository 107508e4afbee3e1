p0-flow-1
=========

First P0 round: B0's sources with the three P0 patches (SRAM gates, link data gates, execute unit
gates), synthesized and laid out at 1.0 GHz in A0's outline with ``make p0-handoff-views`` at
``242c87a``, and the core's whole sign-off (``signoff run signoff/fsc_core-p0.toml --record``),
run core-p0-1. Each SRAM gate's clock pin joined the input net of the free-running leaf buffer
nearest its SRAM, as A0's SRAM buffers do, and the gate was sized for its pins (ICGx3 for one pin,
ICGx5 for the uniform SRAM's two).

Power
-----

Sign-off power at TT over the workload (3,672 ns), against B0's core-b0-6:

.. list-table::
   :header-rows: 1

   * - Part
     - B0
     - P0 round 1
   * - SRAM views (clock pins, data pins, leakage)
     - 30.55 mW
     - 15.20 mW
   * - assumed SRAM power
     - 9.30 mW
     - 9.30 mW
   * - flops
     - 6.75 mW (7,100)
     - 5.81 mW (7,107)
   * - clock buffers
     - 3.07 mW (592)
     - 2.66 mW (569)
   * - clock gates
     - 0.07 mW (145)
     - 0.16 mW (163)
   * - repair buffers
     - 0.80 mW (1,660)
     - 0.80 mW (1,860)
   * - hold cells
     - 0.22 mW (1,991)
     - 0.23 mW (2,241)
   * - other logic
     - 3.42 mW
     - 3.28 mW
   * - core ``power_mw``
     - 54.18 mW
     - 37.43 mW (goal 45.8)
   * - cells, ``power_mw - macro_power_mw``
     - 14.33 mW
     - 12.93 mW (goal 13.0)

The SRAM gates saved 15.35 mW, as expected from the port duties (15.6 mW). The cells saved
1.40 mW, more than the 1.0 mW expected from the register gates alone, because the clock buffers
behind the new gates idle with them (0.41 mW less in the tree). Of the register groups, the link
data flops fell from 0.53 to 0.09 mW, as expected, and the lanes' and scalar unit's flops from 2.87
to 2.55 mW, 0.32 mW against the 0.47 mW expected.

The first whole run of the core's sign-off failed only its record check, because
``runs/signoff.csv`` had no P0 row yet. A record-only run cannot record without the other checks'
figures, so the whole sign-off ran again with ``--record`` and passed: that is core-p0-1. Before
the make rules of P0 were committed, the same sources and flow had run in a trial folder, with a
partial sign-off of its power alone, which gave the same 37.43 mW from an identical routed DEF.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Core
     - Top (flow's final report)
   * - worst setup, SS
     - +56.0 ps, ``u_lane2.u_mad.row_second_q1[0]`` to ``magnitude_q2[22]``
     - +55.4 ps (end not kept)
   * - worst hold, FF
     - +9.8 ps, a scan hop between two send records
     - +16.1 ps (end not kept)
   * - utilization, placed cells
     - 48.24%, 30,991 (B0 48.06%, 30,581)
     -

P0 places 410 cells more than B0: 18 clock gates, 7 flops, 200 repair buffers and 250 hold cells
more, and 23 clock buffers and 42 other logic cells fewer.

The top of this round was laid out but not signed off, and its reports were overwritten by the
next round's, so only the flow's figures above are left of it.

At TT and FF the core's worst setup path is now ``pload_valid`` into the program-load link's data
gate enable (+245 ps at TT), the one place where a core input meets logic before a register.

SRAM clock latency
------------------

``make p0-core-sram-latency`` (flow/sram_latency.tcl) at SS on the routed core: the SRAM clock
pins arrived 29.9 to 49.9 ps after the registers' mean of 287.5 ps, where A0's arrive between
-4.3 and +19.0 ps. A timing session on the routed core, not kept, gave each gate 66 to 80 ps from
its clock pin to the SRAM pin at SS, with an output slew of 107 to 132 ps, against about 40 ps for
a leaf buffer, so the late SRAM edges cost hold
buffers on the SRAM inputs (250 more hold cells than B0) and setup on the SRAM reads. The next
round (p0-flow-2) moves the gates up the tree.
