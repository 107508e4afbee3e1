p0-flow-2
=========

Second P0 round, on the clock tree: each SRAM gate's clock pin now joins whichever net brings its
SRAM's edges nearest the registers' mean arrival, among the leaf buffer's input net and the nets
above it, measured at the slow corner on the placement's wires during the tree stage
(``b5209d5``). The core's sources and synthesis are those of p0-flow-1. The core was laid out again
from its tree stage and signed off whole with ``--record`` (core-p0-2), and the top was
synthesized and laid out again on its new views. Each form was first run in a trial folder.

Three levels, then two
----------------------

With up to three levels the gates came within -8.9 and +14.7 ps of the registers' mean at the tree
stage (the trial's tree stage log, since overwritten), but the repair that follows built ``scan_en``'s buffer tree with a net of 66 loads, and the
tree stage stopped on its check of at most 64. With the old connections and the same timing
updates the check passed (45 loads), so the cause is the changed clock arrivals at the gates'
``SE`` pins steering the repair, not the measuring itself. With up to two levels the check passed
with 45 loads, and this is the committed form.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - p0-flow-1 (core-p0-1)
     - p0-flow-2 (core-p0-2)
   * - SRAM clock pins against the registers' mean, SS
     - +29.9 to +49.9 ps
     - +0.8 to +39.9 ps (banks 0 to 2 and the program SRAM within 13.7 ps; bank 3 +30.5 ps, the
       uniform SRAM +39.9 ps, each with no nearer net within two levels)
   * - hold cells
     - 2,241
     - 2,093
   * - placed cells, utilization
     - 30,991, 48.24%
     - 30,841, 48.17%
   * - core worst setup, SS
     - +56.0 ps
     - +49.1 ps, ``u_operand.execute_b_q[42]`` to ``u_lane2.u_mad.addend_q1[0]``
   * - core worst hold, FF
     - +9.8 ps
     - +10.0 ps, a scan hop between two send records
   * - core ``power_mw``
     - 37.43 mW
     - 37.47 mW
   * - cells
     - 12.93 mW
     - 12.97 mW (clock buffers 2.67, flops 5.81, hold cells 0.21, repair buffers 0.81, other 3.31)
   * - top worst setup, SS (flow)
     - +55.4 ps
     - +22.7 ps, ``color_ready`` to ``u_strip.in_flight_q[9]``
   * - top worst hold, FF (flow)
     - +16.1 ps
     - +13.2 ps, the strip's program-load entry into the row 0 stage's skid register
   * - cells placed against B0
     - +410
     - +260: 18 clock gates, 7 flops, 201 repair buffers and 102 hold cells more, 23 clock
       buffers and 45 other logic cells fewer

The worst core paths of both rounds are lane multiply-add paths, which the SRAM clocks do not
touch, and their 7 ps difference is the spread of one placement and repair against another. The
cells' power moved by 0.04 mW, within the same spread: the 148 fewer hold cells took 0.02 mW less,
and the rest grew as much. The clock tree round therefore brought the SRAM clocks near the
registers' but no saving, and the cell goal is met by 0.03 mW. The top's worst path is A0's and
C0's, the south pin ``color_ready`` into the strip's fragment count.

core-p0-2 gave SIGNOFF PASS (29 passed; antenna, rebuilt, levels, faults and record not
applicable). Its mutants check passes with 28 of 30 and 19 of 20 in control logic. The new
control survivor leaves ``vector_valid_pipe_q`` without its reset, which now feeds only the
execute units' gate enable and the RTL's assertions, so the units are clocked in a few more cycles
after reset and nothing at a port changes.
