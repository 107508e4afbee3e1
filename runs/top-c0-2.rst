top-c0-2
========

The whole sign-off of grade C0's top (``signoff/fsc_top-c0.toml``, ``--record``) at ``97f10c0`` in
the working build, on the layout of c0-flow-2 with the top's repairs releasing ``test_mode``, and on
the C0 core of core-c0-2, whose report ``levels`` reads. It wrote the ``fsc_top-c0`` rows of
``runs/signoff.csv`` and took 48 min 37 s.

The run before it
-----------------

top-c0-1, at ``2f1bc3c`` on the layout of c0-flow-2 as first routed, was stopped after 21 checks,
because one of them had failed::

    FAIL  electrical   11 of 13 items passed, 241 s
            fail slew/func/SS: 2 pins over; worst rebuffer535/A 0.3267 ns (at most 0.32), rebuffer532/Y 0.3216 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 257 s

``rebuffer532`` is an ``INVx1`` on ``test_mode``, which drives a long wire to an ``INVx11``. The
top's repairs of slew and load released the case analysis of ``scan_en`` but not that of
``test_mode``, so they never saw that net switch. They now release both (``97f10c0``). The repair
then made the inverter SLVT, and the slew at ``rebuffer535/A`` fell to 239 ps by the router's
extraction. In A0's top no pin of ``test_mode``'s tree exceeds 200 ps with its case analysis
released, and A0's hand-off files stayed byte-identical (handoff-3). The top's timing did not move:
the fragment count kept +26.5 ps by the router's extraction.

Verdict
-------

::

    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  bench        16 of 16 items passed, 262 s
    PASS  gatesim      24 of 24 items passed, 697 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  mutants      2 of 2 items passed, 1344 s
    PASS  drc          3 of 3 items passed, 2906 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fsc_top-c0: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (release-1)
     - C0 (top-c0-2)
   * - worst setup slack, slow corner
     - +28.6 ps (``color_ready`` to ``in_flight_q[5]``)
     - +17.3 ps (``color_ready`` to ``in_flight_q[9]``)
   * - worst hold slack, fast corner
     - +8.2 ps
     - +8.0 ps
   * - worst scan output, ``func`` bound
     - not among the sign-off's listed paths
     - +76.5 ps (``scan_out[18]`` from a color entry register)
   * - static IR drop, worse rail
     - 1.02%
     - 1.12%
   * - power at TT on the workload
     - 440.5 mW
     - 483.1 mW
   * - cells over both levels
     - 233,039
     - 233,852
   * - die
     - 165,582 um²
     - 165,582 um²
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants caught
     - 30 of 30
     - 30 of 30

``steer_busy``, ``backpressure`` and ``workload`` passed on the RTL and in every gate run, with the
C0 bench patch, and the workload gave ``issue_permille`` 1000. The power and IR-drop figures rest on
typical-only SRAM views and are estimates.
