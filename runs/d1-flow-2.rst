d1-flow-2
=========

D1's metal-only change made again on D0's routed top of d0-flow-2 (the top with the ready mend).
The core's change runs on D0's core of d0-flow-1, which the mend leaves as it was, and gave the
same layout and figures as d1-flow-1.

First pass, at ``bf9acbe``
-------------------------

``eco/d1/top.tcl`` as in d1-flow-1 took the same cells of island 01 (``spare_01_dff_0``,
``oai22_0``, ``inv_0``, ``nor2_0``, ``inv_1``, 25.0 to 28.0 um from the overrun register), with 11
nets changed, 0 rule markers and 0 antenna violations. The whole sign-off of that top failed the
electrical check: slew 0.3459 ns at ``_28693_/B`` and 0.328 ns at ``spare_01_inv_1/Y`` at SS, against
0.32 ns. On the new top the register map's read term for ``CLUSTER[3]`` (the tie-low cell
``u_registers.u_overrun_read`` and the read gate ``_28693_``, at about (154, 196) um) stands 121 um
from the overrun register (148.7, 91.7), and the x1 inverter beside the flop drove that wire. The
run was stopped after its first checks.

Second pass, at ``cf9cfbd``
--------------------------

The flop's state now goes through the island's spare BUFx2 (``spare_01_buf_0``, 27.7 um from the
overrun register) to a spare inverter of the island nearest the read term (``spare_03_inv_0``,
22.9 um from it). The long wire, ``d1_overrun_state_low`` (144.9 um, M1 to M7), is driven by the
buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_top``
   * - nets changed
     - 13, 585.2 um; 2 other nets rerouted with the same connections (110.2 um)
   * - revision bit 0's net
     - 78.7 um over M1 to M5
   * - timing of the changed nets, flow
     - setup +272.2 ps (SS), hold +39.4 ps (FF)
   * - rule markers, antenna violations
     - 0, 0
   * - layers that differ from D0's GDS
     - M2 to M7 and V1 to V6, the D1 core's included; M1 only in via cells' enclosures
   * - cells
     - 144,820 named placements as in D0, 0 moved, added or removed

A partial sign-off (``--only electrical,slack,frozen``) passed, then the whole run.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Figures
   * - core-d1-2
     - ``fsc_core-d1``, whole
     - SIGNOFF PASS (30 passed; antenna, rebuilt, levels, faults N/A)
     - as core-d1-1: setup +26.8 ps, hold +7.2 ps, 37.45 mW, cells 12.949 mW; size 26,070 cells
       (at most 39,000); equivalence to D1's RTL
   * - top-d1-2
     - ``fsc_top-d1``, whole, ``--record``
     - SIGNOFF PASS (30 passed; record N/A, written)
     - setup +26.0 ps (SS, the register map's issue counter as in D0), hold +6.5 ps (FF), 306.42 mW,
       own cells 6.80 mW, IR 0.71%, coverage 99.5% / 99.1%, mutants 30 of 30 and 20 of 20, frozen
       against D0 with base layers 0 changes, DRC 0

The first core-d1-2 of this build failed size, equivalence and gate simulation because
``build/fsc_core_d1/synth.v`` did not exist: no target of ``make d1-signoff`` built D1's synthesized
netlists, which the sign-off compares the metal change with. ``d1-signoff`` now depends on
``d1-core-synth`` and ``d1-top-synth`` (``bf9acbe``), and the run was repeated.

Own checks (d1-checks-2) are in runs/runs.csv.

Excerpts of the sign-off reports::

    FAIL  electrical   11 of 13 items passed                                                   (first pass, stopped)
            fail slew/func/SS: 2 pins over; worst _28693_/B 0.3459 ns (at most 0.32), spare_01_inv_1/Y 0.328 ns (at most 0.32)
    SIGNOFF PASS fsc_core-d1: 30 passed; not applicable: antenna, rebuilt, levels, faults      (core-d1-2)
    setup/func/SS: 0.025952 ns (at least 0), u_row0.issue_q[0]$_SDFF_PP0_/QN to u_registers.issue_count_q[31]$_DFF_P_/D
    slew/func/SS: 0 pins over; worst hold7356/A 0.2662 ns (at most 0.32)
    SIGNOFF PASS fsc_top-d1: 30 passed; not applicable: antenna, rebuilt, faults, record       (top-d1-2)
