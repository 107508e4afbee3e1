d0-flow-2
=========

D0 with the ready mend (``eco/d0/6_reset_ready.patch``, runs/reset-ready-1.rst), built in a new, empty
build folder at ``bf9acbe`` and signed off at ``31e7dc9`` (the bench patch in). The patch changes
one top module, so the D0 core's inputs and layout are as in d0-flow-1 (round 5): the core came out
with the same figures, and its sign-off was run again because the core limits now hold ``cells =
26000``. The top was laid out anew from synthesis with D0's settings, unchanged since round E of
d0-flow-1.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Figures
   * - core-d0-3
     - ``fsc_core-d0``, whole
     - SIGNOFF PASS (30 passed; antenna, rebuilt, levels, faults N/A)
     - as core-d0-2: setup +26.1 ps (SS), hold +7.3 ps (FF), 37.45 mW, cells 12.947 mW, 48.76%,
       IR 0.54%; size 26,086 cells (at most 39,000)
   * - top-d0-3
     - ``fsc_top-d0``, whole, ``--record``
     - SIGNOFF PASS (30 passed; record N/A, written)
     - bench without ``reset_ready``; the figures of top-d0-4
   * - top-d0-4
     - ``fsc_top-d0``, whole
     - SIGNOFF PASS (31 passed; antenna, rebuilt, faults N/A)
     - setup +25.8 ps (SS, ``u_row0.issue_q[0]`` to ``u_registers.issue_count_q[31]``), hold +6.5 ps
       (FF, ``u_row0.u_disp.u_stage`` to ``u_row1``), 306.40 mW, own cells 6.80 mW, IR 0.71%,
       coverage 99.5% / 99.1%, mutants 30 of 30 and 20 of 20, DRC 0, frozen against A0 0 changes;
       the bench's 12 runs, ``reset_core`` then ``reset_ready`` among them, pass on the RTL and in
       the gate runs

A first top-d0-4 had ``+test=reset_ready`` as a thirteenth bench run and failed the design check
("13 runs (at most 12)"); it was stopped, and the test now follows ``reset_core`` in one run.

Paths at the mended pins, read from the sign-off's layout and parasitics at SS in ``func``:
``u_strip.u_pload_port.ready_q`` to ``pload_ready`` +182.6 ps, ``u_strip.u_disp_port.ready_q`` to
``disp_ready`` +234.5 ps, and from the reset synchronizer's second flop to ``pload_ready`` +238.3 ps
and to ``disp_ready`` +248.2 ps. ``color_ready`` into the color entry's gate has +86.9 ps (aim +40).

The top's worst setup end moved from ``color_ready`` (+74.4 ps in top-d0-2, where the worst end
was also internal) to the register map's issue counter at +25.8 ps; the new placement of the same
netlist, but for two gates, spread the register map's cells further from the spine (its read term
for ``CLUSTER[3]`` now stands 121 um from the overrun register, d1-flow-2).

Own checks (d0-checks-2)
------------------------

``make -k d0-checks`` on the same build: scan shift through 4 core chains of 1,787 flops and 33 top
chains (67,293 flops with the cores) clean; four-state after reset clean in 3 runs; F2I final stage
+257.1 ps; SLVT 1.5% in the core and 0.6% at the top; spare inventory of both levels. Two misses:

- flat timing: setup +4.6 ps at SS and hold +8.1 ps at FF in ``func``, but the spine-to-core skew
  is 31.9 to 40.0 ps at SS at all eight cores (limit 30 ps; 39.3 ps at six cores in d0-flow-1). The
  spine stages come 20.7 to 28.5 ps after the cores' port registers. ``shift`` was not run, since
  the miss stops the check first.
- hand-off constraints: 23 of 24 figures within 5 ps; the top's ``shift`` setup at SS reads
  5178.90 ps stand-alone against 5172.63 ps signed off (+6.27 ps), on ``rst_n`` into the reset
  synchronizer's first flop. The stand-alone file names ``u_row0.status_q[98]`` (603.9 ps at SS) as
  the port delays' reference register, where the sign-off's run at SS takes
  ``u_strip.u_disp_port.u_fifo.g_entry[2].data_q[120]`` (610.1 ps).

Both stand in ``signoff/pending``.

Excerpts of the sign-off reports::

    SIGNOFF PASS fsc_core-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults      (core-d0-3)
    FAIL  design       13 of 14 items passed                                                   (first top-d0-4, stopped)
            fail bench/runs: 13 runs (at most 12)
    setup/func/SS: 0.025759 ns (at least 0), u_row0.issue_q[0]$_SDFF_PP0_/QN to u_registers.issue_count_q[31]$_DFF_P_/D
    slew/func/SS: 0 pins over; worst hold7356/A 0.2662 ns (at most 0.32)
    total: 306.4 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS fsc_top-d0: 31 passed; not applicable: antenna, rebuilt, faults               (top-d0-4)
