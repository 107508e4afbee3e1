top-b0-3
========

The whole sign-off of revision B0's top (``signoff/fsc_top-b0.toml``, ``--record``), at ``7f6386c``
in the working build: A0's top netlist, placement and wiring, copied into ``build/fsc_top_b0``, with
the B0 core of core-b0-6 (fourth ECO round) in its stream and timing views. ``levels`` reads that
core run's report.

Two partial runs came first.

top-b0-1 (``--only`` the function, logic, layout and timing checks but DRC, LVS, mutants and power,
at ``40dd5ab``, on the third ECO round) failed two checks::

    ERROR frozen       0 of 1 items passed, 15 s
            error run: frozen.start is the final layout itself
    FAIL  electrical   11 of 13 items passed, 500 s
            fail slew/func/SS: 4 pins over; worst _29060_/A 0.3403 ns (at most 0.32), u_core0/sts_word[15] 0.3392 ns (at most 0.32)

The top's DEF is A0's byte for byte, since B0 changes nothing of the top, and the check will not
compare a layout with itself. The top's ``[frozen]`` now starts from A0's final netlist and keeps
ports, netlist, clock tree and logic; that the placement and wiring are A0's follows from the copy.
The slew came from the B0 core, whose new output was driven by a small inverter among the status
logic; the fourth ECO round gives the pin a buffer of its own (core-eco-1).

top-b0-2 (``--only frozen,electrical,slack,corners,parasitics,clocks,sdc``, on the fourth round)
passed every check it ran, ``frozen`` 4 of 4 and ``electrical`` 13 of 13.

Whole run
---------

::

    PASS  frozen       4 of 4 items passed, 114 s
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed, 2529 s
    PASS  drc          3 of 3 items passed, 3982 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fsc_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

``levels`` read core-b0-6 on the same B0 core GDS and RTL. The B0 bench of the top (12 runs, the
B0 phases after ``arith``) passes on the RTL and on the synthesized and final netlists, and the
workload still gives ``issue_permille`` 1000. Its ``bench_cycles`` rise from 4,973 to 6,253 because
the workload's status check now also clears bit 15 in every core.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (signoff-a0-1)
     - B0
   * - worst setup slack, ``func``, SS / TT / FF
     - +28.6 / +158.5 / +221.7 ps
     - +28.6 / +158.5 / +221.7 ps
   * - worst hold slack, SS / TT / FF
     - +35.8 / +24.2 / +8.2 ps
     - +35.8 / +24.2 / +8.2 ps
   * - static IR drop
     - 1.02%
     - 1.02%
   * - power on the workload, TT
     - 440.5 mW
     - 440.3 mW
   * - logic cells over both levels
     - 233,039
     - 233,991
   * - DRC markers judged / stock
     - 0 / 127,095
     - 0 / 127,118
   * - coverage, lines / branches
     - 99.5% / 99.1%
     - 99.5% / 99.1%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The top's own paths are A0's, so its slacks are unchanged. The path from each core's flag to the
register map, which A0 listed as a static crossing, is now timed and does not set the worst slack.
