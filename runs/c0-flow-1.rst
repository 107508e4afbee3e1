c0-flow-1
=========

The first layout of grade C0 at ``d3783f6``: C0's sources (B0's patched tree), synthesized at the
C0 clock of 0.909 ns and laid out by A0's flow unchanged, the core in A0's outline
(``make c0-core-final c0-core-views c0-top-final``). It is the first of the closure means that the
specification lists, synthesis at the C0 clock, and it decided what the second run changed.

Synthesis
---------

Synthesis read the constraints with the C0 period and reported its own estimate::

    FLOW-040 26182 cells, 7100 of them registers, area 6734.1; the clock of 909 ps is met with 4 ps to spare

against 26,041 cells and an area of 6,725.0 um² for A0 at 1.0 ns. The top gave 24,534 cells and
10,093 registers.

Core
----

The core met the C0 clock with no change to the flow (``reports/6_final.corners.rpt``)::

    6_final: corner slow setup 26.7 setup_tns 0.0 setup_failing 0 hold 32.7 hold_tns 0.0 hold_failing 0
    6_final: corner fast setup 279.9 setup_tns 0.0 setup_failing 0 hold 9.0 hold_tns 0.0 hold_failing 0

The worst ends are the lanes' multiply-add registers (``u_lane1.u_mad.addend_q1[0]``, +32.2 ps),
as in A0. The design area is 7,819 um² (48% by the router's count, 7,778 um² in A0), and
``scripts/check_vt.py`` counts 978 of 31,010 cells SLVT (3.2%).

Top
---

The top missed the clock on ten ends (``reports/6_final.endpoints.rpt``)::

    u_strip.in_flight_q[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1321.32 1451.96 -130.64 (VIOLATED)
    u_strip.u_color_out.u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1203.53 1261.85  -58.32 (VIOLATED)
    u_strip.u_color_out.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1201.56 1242.28  -40.72 (VIOLATED)
    scan_out[26] (output)                 879.00  888.02   -9.02 (VIOLATED)
    scan_out[27] (output)                 879.00  879.76   -0.76 (VIOLATED)

with five more bits of the fragment count between. Hold was met, +26.1 ps at the slow corner and
+10.2 ps at the fast one. ``texreq_ready`` kept +103.2 ps. The corner lines of this run
gave +145.6 ps for the slow corner's setup: they took the first path found, which came from the
``pclk`` group. The flow's reports, its route gate and the flat timing check now sort all paths by
slack (``c169480``).

The fragment count's path, read at the slow corner: ``color_ready`` arrives at 1036.8 ps, its
input buffer and the AND with the color entry's valid take 50 ps, and a ripple subtraction of
eight ``FAx1`` carries and a majority pair then takes 335 ps to ``in_flight_q[9]/D`` at 1452.0 ps,
against 1321.3 ps required. Every cell on it was already SLVT and sized x2 to x8, so threshold swap
and sizing had nothing left there.

The scan output's path runs from ``u_row3.u_disp.u_stage.skid_data_q[0]``, the last flop of chain
26 in the spine stage of row 3, down the spine to the south pin: 88 ps of clock to output and
fourteen inverters of repair over about 450 um, 285 ps, against the one-period bound that counts
the launch clock's 515 ps of latency.

For comparison, the same paths on release-1's A0 layout at 1.0 ns, by the router's extraction:
``in_flight_q[5]`` +34.8 ps, the texture request entry's gate from ``texreq_ready`` +106.6 ps and
``scan_out[26]`` +116.7 ps.

What followed
-------------

Run c0-flow-2 ends every ``clk`` scan chain of the top on the strip flop nearest its scan output
(``SCAN_ENDS_SOUTH``, ``2f1bc3c``), so that the climb from a northern row is a hop inside the chain,
timed in ``shift`` only. The strip's ready paths were left to the same run, since the scan outputs
had been the worst ends that the top's repair worked on.
