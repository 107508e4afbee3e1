core-place-1
============

The first synthesis and global placement of ``fsc_core`` at full size, with ``make core-synth``
and ``make core-place`` on the RTL of about 23:10 (flow at ``62783e0``, layout by the scan
netlist, ideal clocks, slow corner, func mode, OCV derates and uncertainty in).

Synthesis gave 25,964 cells and 7,090 registers with ``THREADS`` = 32: 3,952 um2 of logic beside
2,762 um2 of SRAMs. The specification plans about 26,000 cells per core and allows ``THREADS``
from 24 to 40 in steps of four. Thread contexts drive the size through the per-thread state, the
pixel compare and the send and slot tables (about 40% of the core's registers), so 28 or 36
threads would move the count by roughly 1,500 cells either way. That figure is estimated from the
register counts per unit; no synthesis at 28 or 36 was run. 32 is the nearest to 26,000 and was
kept.

.. list-table:: Cells per unit (a run that keeps the hierarchy, 27,349 cells in all)
   :header-rows: 1

   * - Unit
     - Cells
   * - scalar unit
     - 3,288
   * - operand collector and swizzle
     - 3,120
   * - dispatch
     - 3,065
   * - send
     - 2,505
   * - scheduler
     - 2,208
   * - each vector lane
     - about 1,850
   * - texture
     - 1,414
   * - link receivers
     - 1,431
   * - write-back
     - 1,129
   * - decode
     - 821

Placement on a core of 123.714 x 123.930 um (48% utilization at the floorplan, 49.0% placed)
met the clock: WNS 0, TNS 0, worst slack +37.9 ps, from ``u_lane1.u_mad.addend_q1`` to
``magnitude_q2`` (stage 2 of the multiply-add). The next families were the send unit's valid
(+44.1 ps), the scalar unit's table index (+44.6 ps) and the operand register to the lanes across
the core (+71 to +86 ps). SLVT was 2.5% of cells. The floorplan check passed its 20 targets, the
early sign-off run passed, and the placed netlist with its stitched chains was proved equal to the
RTL. None of these margins allowed for clock skew; the clock tree came in core-cts-trials.
