top-p0-1
========

Whole sign-off of P0's top (``signoff run signoff/fsc_top-p0.toml --record``) at ``6b3e081``, on
the layout of p0-flow-2, with the cores' views and power from core-p0-2. It took 49 min 10 s, most
of it in DRC (2,939 s).

Result
------

SIGNOFF PASS, 30 checks passed, with antenna, rebuilt, faults and record not applicable (record because
this run wrote the rows of ``runs/signoff.csv``). ``levels`` read core-p0-2, and each of the eight
cores counts with that run's 37.47 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - P0
     - B0 (top-b0-3)
   * - ``power_mw`` at TT on the workload (6,253 ns)
     - 306.76 mW (goal at most 374)
     - 440.35 mW
   * - the top's own cells
     - 7.00 mW
     - 6.91 mW
   * - worst setup, SS
     - +10.9 ps, ``color_ready`` to ``u_strip.in_flight_q[9]``
     - +28.6 ps, the same end
   * - worst hold, FF
     - +10.2 ps, a scan hop between the program-load stages of rows 0 and 1
     - +8.2 ps
   * - static IR drop
     - 0.71%
     - 1.02%
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
   * - cells over both levels
     - 233,977
     - 233,991

The flow's final report gave the ``color_ready`` end +22.7 ps, and the sign-off, with its own
extraction and 5% OCV, gives +10.9 ps. It is the thinnest top margin of any grade. The path is the
pin ready into the strip's fragment count, which the external delay of 500 ps makes a hard limit in
every grade (integration notes). p0-flow-1's top, laid out on the first P0 core's views, had
+55.4 ps as its worst setup in the flow's report, and its path was not kept. The top's own cells take 0.09 mW more than B0's, within
the spread between two layouts, so the top saves only through its cores.
