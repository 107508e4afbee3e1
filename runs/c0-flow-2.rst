c0-flow-2
=========

The second layout of grade C0: as c0-flow-1, with every ``clk`` scan chain of the top ending on the
strip flop nearest its ``scan_out`` pin (``SCAN_ENDS_SOUTH``, ``2f1bc3c``). It was made in the
working tree before that commit and rebuilt at ``bc95262``, after the reports' sort by slack
(``c169480``) and the C0 bench patch: the rebuilt core's DEF and GDS and the top's DEF were
byte-identical to the first build's. It is the layout that the C0 sign-off runs judge.

Scan chains
-----------

The 32 chains now end in the strip, beside the scan pins at the east end of the south edge, one flop
longer each. The hop from each chain's last spine flop to its strip flop is timed in ``shift`` only,
where the period is 10 ns.

Top
---

No end failed at either corner (``reports/6_final.endpoints.rpt``)::

    u_strip.in_flight_q[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1326.75 1300.28   26.47 (MET)
    u_strip.u_color_out.u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1186.90 1147.14   39.76 (MET)
    u_strip.u_color_out.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1192.35 1152.16   40.18 (MET)

Hold was +25.1 ps at the slow corner and +8.5 ps at the fast one. The worst path into a scan output
has +91.8 ps, and ``texreq_ready`` +94.3 ps.

The fragment count closed because the repair rebuilt its subtraction. In c0-flow-1 the path kept
synthesis's ripple of full adders. Here the repair remapped it into ``OAI21``, ``MAJ`` and ``AO``
cells, so ``color_ready`` reaches ``in_flight_q[9]/D`` 259 ps after the pin instead of 415 ps.
The repair took this path only once the scan outputs no longer held the worst ends. Why the first
run's repair left the full adders was not examined further. The cells of the cone are all SLVT.

.. list-table::
   :header-rows: 1

   * - End, slow corner
     - c0-flow-1
     - c0-flow-2
   * - ``u_strip.in_flight_q[9]``
     - −130.6 ps
     - +26.5 ps
   * - ``u_strip.u_color_out.u_main_gate.u_icg/ENA``
     - −58.3 ps
     - +39.8 ps
   * - worst ``scan_out``
     - −9.0 ps
     - +91.8 ps
   * - failing ends
     - 10
     - 0

The top's design area is 140,249 um² (85% by the router's count, 140,254 um² in A0), and 551 of
its 36,311 cells are SLVT (1.5%). Global routing ended with no overflow at both levels.

.. list-table:: Both rounds by the router's extraction, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - Level and figure
     - c0-flow-1
     - c0-flow-2
   * - core: worst setup, worst hold
     - +26.7 ps, +9.0 ps
     - the same layout
   * - core: SLVT, design area
     - 978 of 31,010 (3.2%), 7,819 um² (48%)
     - the same layout
   * - top: worst setup, worst hold
     - −130.6 ps, +10.2 ps
     - +26.5 ps, +8.5 ps
   * - top: SLVT, design area
     - not kept
     - 551 of 36,311 (1.5%), 140,249 um²
   * - top: failing ends
     - 10
     - 0

What was not done
-----------------

The strip's RTL was not changed, because the layout closed its paths. The margins above are the
router's own extraction; the sign-off runs give the figures that count.
