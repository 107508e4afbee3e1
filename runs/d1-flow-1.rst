d1-flow-1
=========

D1's metal-only change on D0's routed core and top (``eco/d1/core.tcl``, ``eco/d1/top.tcl``, run
by ``flow/metal_eco.tcl``), on the D0 layouts of d0-flow-1 (core round 5, top round E). The stage
takes spare and revision cells by kind nearest a point, reconnects their pins, takes up the wires
of every net whose pins changed, routes them again and checks that every cell of D0, filler and
decap cells included, stands as it stood. It adds, removes, moves and resizes nothing.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Spare cells taken
     - Nets changed
     - Timing of the changed nets, flow
   * - core
     - ``result_overflow``'s next state becomes NAND(NOT next, NOT clip), the clip bit's complement
       taken from the QN of D0's ``f2i_finite_clip_q3``
     - ``spare_08_inv_0``, ``spare_08_nand2_0``, 10.4 and 9.1 um from the flag's flop
     - 5, 141.6 um
     - setup +310.5 ps (SS), hold +59.8 ps (FF)
   * - top
     - the sticky overrun bit: a spare flop with next state NOR(reset, NOT t), t = OAI22(NOT S,
       clear, NOT overrun, NOT overrun), and an inverter onto the net that D0's tie-low cell gave
       ``CLUSTER[3]``
     - ``spare_01_dff_0``, ``oai22_0``, ``inv_0``, ``nor2_0``, ``inv_1``, 29.5 to 32.5 um from the
       overrun register
     - 10
     - setup +201.8 ps, hold +31.9 ps
   * - top
     - revision bit 0 from ``u_revision.u_low0`` to ``u_revision.u_high0``
     - none
     - 1 (the bit's net, 88.5 um, and the tie-high cell's own empty net)
     -

The scan chains keep their order and length: the spare flop that the top takes was already a
link of its chain, and only its D pin changed. No setup or hold fix was needed on the new paths,
so no spare buffer or inverter was spent on timing.

Results
-------

Both changed layouts pass the router's rule check with 0 markers and the antenna check with 0
violations. The project's figures (``make d1-figures``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core``
     - ``fsc_top``
   * - layers that differ from D0's GDS
     - M2 to M5 and V1 to V4; M1 differs only in via cells' enclosures, with no area in the
       flattened comparison
     - M2 to M7 and V1 to V6, the D1 core's included; M1 as in the core
   * - base layers, placements
     - equal; 86,450 named placements, none moved, added or removed
     - equal; 145,048 named placements, none moved, added or removed
   * - new and changed nets
     - 5 nets, 141.6 um
     - 11 nets, 556.2 um
   * - other nets routed again with the same pins
     - 118 nets, 5,338 um, moved by the detailed router to make room
     - none
   * - spare cells used
     - 2 of 494
     - 5 of 195
   * - revision byte read from the DEF
     - 
     - 0x01 (D0 0x00)

The revision bit's net was routed again whole over M1 to M7, because the stage takes up every wire
of a net whose pins changed. The specification's revision cell joins the bit on a single layer, so
a change of the revision alone would touch more masks than it needs. That stays open.

In the core, the detailed router moved 118 nets that kept their pins, all near the island it used.
They are wires only and the sign-off judges them with the rest (core-d1-1). An earlier D1 on the
first D0 core moved none, so the count depends on where the island stands.

Flat timing
-----------

Flat timing of D1's two netlists (``make d1-top-flat``) misses setup by 8.5 ps at SS on six ends,
all inside the cores. The worst is ``u_core5/u_send.read_thread_q[29]`` into bank 3's read address,
captured on the bank's gated read clock; D0's flat run has +4.6 ps on the same path, and the core's
own sign-off, which times the core alone from its clock pin, has +26.8 ps at its worst end
(core-d1-1). The clip
register and the flag's flop stand 56 um apart in D0's core, so the new wire crosses the scalar
unit, and the 118 nets that the router moved to make room include one of this path's: ``net2512``,
from ``rebuffer2512`` to ``hold3254``, which grew from 36.1 to 41.1 um. The miss stays open
with the spine-to-core skew that D1 shares with D0. A metal change that keeps the other nets'
wires where they stand is the next attempt.

Sign-off excerpts, core-d1-1 and top-d1-1::

    PASS  frozen       5 of 5 items passed, 189 s
    PASS  slack        36 of 36 items passed, 240 s
    PASS  power        3 of 3 items passed, 948 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1188 s
    PASS  mutants      2 of 2 items passed, 1214 s
    SIGNOFF PASS fsc_core-d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 272 s
    PASS  frozen       5 of 5 items passed, 331 s
    PASS  power        4 of 4 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  mutants      2 of 2 items passed, 2683 s
    PASS  drc          3 of 3 items passed, 4329 s
    SIGNOFF PASS fsc_top-d1: 30 passed; not applicable: antenna, rebuilt, faults, record
