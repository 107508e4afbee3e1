c0-bench-1
==========

The first bench runs of grade C0 at its clock of 0.909 ns, on C0's sources as ``make c0-src``
builds them: B0's patched tree, with no RTL patch of C0's own. The core and the top ran lock,
design and bench through ``signoff/fsc_core-c0.toml`` and ``signoff/fsc_top-c0.toml``, first at
``d3783f6`` without a C0 bench patch (``--out build/signoff/c0-core-bench-0`` and
``c0-top-bench-0``), then the top again with ``eco/c0/bench.patch`` of ``8f7549e``
(``c0-top-bench-1``). Coverage and mutants of both levels ran at ``8f7549e``
(``c0-core-function`` and ``c0-top-function``).

Cause and fix
-------------

The top bench toggled ``pclk`` every 5 ns and ``clk`` every half of the design's period. That half
period is rounded to 1 ps, so the runs applied 0.910 ns, and ``pclk`` was 10.99 ``clk`` periods. A falling ``pclk`` edge then slips against ``clk`` by one edge in about 91 ``pclk``
cycles. The ``steer_busy`` run finds the edge that a CLUSTER read samples by bisection from the
rise of ``busy`` and judges the fall against it later in the run, by which time the read's
sampling edge had moved by one. The read placed eight edges after the last color
already saw ``busy`` low::

    busy: a CLUSTER read samples 30 clk edges after its start
    ERROR 8483000 cycle 9322 test=steer_busy: busy already low 8 edges after the last color, falling after 8 expected
    BENCH FAIL (1 errors)

The C0 bench patch changes only the clock generation of ``tb/fsc_top_tb.sv``. ``pclk`` is now the
whole number of ``clk`` periods nearest 10 ns: ten at 1 ns and eleven at 0.909 ns, which gives
10.01 ns. Its edges are counted from ``clk``'s own and each follows a ``clk`` edge by 0.3 ``clk``
periods, so the phase stays fixed whatever the rounding of ``clk``. The probe's comment now says
that ``pclk`` is a whole number of ``clk`` periods. No check was changed. The clock generator was
also simulated alone at both periods: at 1 ns its ``pclk`` edges fall at 3.3 ns and every 5 ns
after, exactly as before the patch, and at 0.909 ns at 3.003 ns and every 5.005 ns after.

Results
-------

.. list-table:: Bench runs at 0.909 ns
   :header-rows: 1

   * - Run
     - Without the C0 bench patch
     - With it
   * - top ``steer_busy``
     - FAIL, 1 error (``busy already low 8 edges after the last color``)
     - PASS, sampling edge 30
   * - the other 11 top runs
     - PASS
     - PASS
   * - ``pclk`` applied
     - 10.0 ns
     - 10.01 ns
   * - top ``issue_permille``, ``bench_cycles``
     - 1000, 6,564
     - 1000, 6,565
   * - top simulation time, 12 runs
     - 28.6 s
     - 28.9 s
   * - core, 11 runs
     - PASS, ``issue_permille`` 1000, ``bench_cycles`` 3,672
     - not run again

The workload run prints::

    FIGURE issue_permille 1000
    BENCH PASS

.. list-table:: Coverage and mutants on the C0 RTL
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
     - In control
   * - ``fsc_core``
     - 99.4% (1,111 of 1,118)
     - 98.6% (500 of 507)
     - 28 of 30
     - 20 of 20
   * - ``fsc_top``
     - 99.5% (1,467 of 1,474)
     - 99.1% (656 of 662)
     - 30 of 30
     - 20 of 20

Every figure equals B0's in b0-bench-1. The core's two survivors are B0's 14 and 27, the
``pop`` term of ``u_pload_buffer.valid1_q`` and a constant bit of ``u_writeback.scalar_pipe_q``,
so no mutant survived that had not survived in A0 or B0.

CI gains a C0 lane after the B0 lane: ``c0-src``, ``fsc_core-c0-bench`` and ``fsc_top-c0-bench``.
Its functions were run alone at three threads, where the lane took 261 s (63 s core bench, 197 s
top bench), and with a failed ``b0-src`` it blocked all three steps.

Not run
-------

- The whole of ``.ci/run``, so its new total time is not known.
- The core bench after the patch, which changes only the top bench.
- The patched top bench at 1 ns. Only its clock generator was simulated at that period.
- Gate-level runs, and every layout and timing check of C0.
- C0 has no RTL patch of its own yet. These runs cover B0's RTL at the C0 clock.
