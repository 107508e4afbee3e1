top-signoff-3
=============

The top rebuilt on the cores of core-signoff-4 and on the top RTL of ``f2dbf94``: the strip now
counts fragments from the ``disp`` pins to the ``color`` pins for ``busy``, the return buffer holds
its first credit for eight cycles, and the spine rows no longer carry the old ``busy`` chain. The
layout (top-flow-3) met timing at every stage, with flat timing met in both modes and the
spine-to-core skew at most 17.7 ps at either corner.

A run of ``gatesim`` alone (``--out build/signoff/fsc_top-gatesim``) passed on both netlists from
every random start and from all ones, so the guard on the cores' assertions cured the failure of
the earlier whole runs, and its pending row was removed.

The whole run (``--out build/signoff/fsc_top-t1``, 47 min, 45 of them in ``drc``) passed every
design check. ``levels`` failed only because the core's run beside it (core-signoff-4) had failed
on its record, and ``record`` stood open under its pending row:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fsc_core: build/signoff/fsc_core-t1/report.json says FAIL
    OPEN  record       0 of 1 items passed, 0 s

.. list-table:: Figures, top-signoff-2 and this run
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - top-signoff-3
   * - setup slack, func, SS / TT / FF
     - 48.4 / 197.6 / 263.4 ps
     - 28.6 / 158.5 / 221.7 ps
   * - hold slack, func, SS / TT / FF
     - 27.9 / 19.3 / 11.3 ps
     - 35.8 / 24.2 / 8.2 ps
   * - clock latency (SS), skew, port skew, slew
     - 500.7, 28.1, 15.5 ps, 29.7 ps
     - 505.9, 29.1, 15.8 ps, 28.2 ps
   * - static drop
     - 0.93% / 0.87%
     - 1.02% (7.2 mV)
   * - power on the workload
     - 441.6 mW
     - 440.5 mW
   * - drc judged markers, stock markers
     - 0, 126,566
     - 0, 127,095
   * - placed cells, cell area, utilisation
     - 35,559, 5,883 um², 84.6%
     - 36,415, 5,937 um², 84.7%
   * - lines and branches covered, mutants caught
     -
     - 99.5%, 99.1%, 96.7% (all), 90% (control)

The worst setup end moved to the new fragment count: ``color_ready`` at the south pin into
``u_strip.in_flight_q[5]`` (28.6 ps at SS), through the count's decrement. The scan output bound
``scan_out[26]`` follows at 83.8 ps. The top's mutants left three survivors in the cores' RTL (a
round-robin pointer of the scheduler, the reset value of the vector write fields and the send
pointer's reset), which are passed to the benches as tests to write.
