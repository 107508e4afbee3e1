mutants-2
=========

The function checks of both levels were run again after a round of bench work: lock, design,
bench, coverage and mutants, the core at ``9733535`` and the top at ``bf15dca``, whose benches are
the same (``--out build/signoff/core-fn`` and ``top-fn``, rows mutants-2-core and mutants-2-top). They drew the same 30 mutants as core-signoff-5 and
top-signoff-5. The core keeps its two survivors, 14 and 26, and neither changes anything that a
port or a register shows. No RTL changed.

Bench changes
-------------

After every release of ``rst_n`` the core bench now holds the core's outputs to their reset values
until its first transfer into the core: ``sts_word`` and ``sts_issue`` read 0, and no texture
request or color leaves. The two grants on each link were already counted. With ``sts_word``
expected to read 1 in that window, the reset run failed from cycle 8 on, and the edit was undone.

The top's ``steer_busy`` run ends in a phase that places single fragments and colors at chosen
``clk`` edges around CLUSTER reads. A read started at a falling ``pclk`` edge samples ``busy`` a
fixed number of edges later, because ``pclk`` is exactly ten ``clk`` periods. The bench finds that
number by bisection from the rise of ``busy``, which a read sees when the fragment was taken at an
earlier edge. It then holds one color at the pins and takes it eight and nine edges before the
sampling edge. The read eight edges after the color's transfer must still see ``busy``, and the read
nine edges after must see it low. A WINDOW write at the same two edges must be dropped and flagged
in ``config write dropped``, then taken. Everything is judged at the pins, so no reference inside
the cluster was needed, and the bench still runs on the netlists. The run prints::

    busy: a CLUSTER read samples 28 clk edges after its start

With the expected count set to seven, the run failed on both the read and the write, and the edit
was undone::

    ERROR 8753000 cycle 8753 test=steer_busy: busy still high 8 edges after the last color, falling after 7 expected
    ERROR 9673000 cycle 9673 test=steer_busy: apb 00c: expected 00000000 (mask 00000007), read 00000002
    ERROR 9753000 cycle 9753 test=steer_busy: apb 004: expected 00000005 (mask 0000000f), read 00000004

Three copies of bench code now have one place each. ``read_order`` is in
``tb/fsc_bench_tasks.svh``, which both design files name as their bench include. Each bench ends its
held-texture phases in ``finish_held_phase``, and the vector lane and scalar unit benches read their
vectors and give their verdict through ``tests/units/unit_vectors.svh``. The eight core runs print
the same as at ``b5d7df1``, and so do eleven of the top's runs. ``steer_busy`` prints the same,
with the new phase added. The two unit benches print the same on their case files, on a file with
one wrong result and on a missing file, apart from the file and line that a fatal error names.
``tests/units/run_units.sh`` passes all four benches.

Survivors
---------

Survivor 14 ties ``~pop`` to 0 in the next state of ``valid1_q`` in ``u_pload_buffer``. It drops
the second entry in a cycle in which that entry is full and the head is not taken. Only the upper
half of an instruction waits at the head, and only in its first cycle there. Such a head can only
have moved up from the second entry in the cycle before, while a new beat refilled that entry. In
that cycle both entries were full and a beat arrived, which makes three beats against the two grants
of the link. The state therefore needs a beat that the sender was never granted, and the interface
allows the sender a transfer only on a grant.

A trial bench, which was not kept, offered such beats at the core's pins: after the uniform beats of
the ``pload`` case, five program beats back to back (lower, upper, lower, upper, lower), three of
them without a grant. On the RTL the receiver's own assertion stopped the run::

    [83000] %Error: fsc_link_receiver.sv:92: Assertion failed in fsc_core_tb.dut.u_pload_buffer.credit_balance: 'assert' failed.

On the mutation check's netlist, which carries no assertions, the run passed with no mutant and
failed with mutant 14::

    ERROR 1117000 cycle 1117 test=overrun: color x=7 y=0: expected 3b0000073c00000000000000, seen 3b0000073c003c003c003c00
    ERROR 2508000 cycle 2508 test=overrun: grants at rest: disp 2 pload 1 texret 2

A run that catches 14 thus fails on the unchanged RTL, so 14 stays a survivor.

Survivor 26 resets bit 0 of the component in the scalar write fields (``u_writeback.scalar_pipe_q``)
to 1, while the write bit of the same fields resets to 0. These fields drive only the bank's write
mask in its scalar cycle, which no other writer uses, so the mask differs only while that bank's
write enable is low, and the macro then ignores its mask. Nine cycles after reset the fields are
those of issued instructions. No port, register or RAM word changes. The check's analysis of RAM
pins that change while idle did not finish on this mutant, as in mutants-1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core`` core-signoff-5
     - ``fsc_core`` mutants-2-core
     - ``fsc_top`` top-signoff-5
     - ``fsc_top`` mutants-2-top
   * - bench runs passed
     - 8 of 8
     - 8 of 8
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 99.4%
     - 99.4% (1,108 of 1,115)
     - 99.5%
     - 99.5% (1,464 of 1,471)
   * - branches covered
     - 98.6%
     - 98.6% (498 of 505)
     - 99.1%
     - 99.1% (654 of 660)
   * - mutants caught
     - 28 of 30
     - 28 of 30
     - 30 of 30
     - 30 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20

::

    PASS  bench        11 of 11 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 174 s
            note: survivor 14 (all): rtl/core/fsc_link_receiver.sv:36: u_pload_buffer.pop stuck at 1 in '~pop', in the logic of u_pload_buffer.valid1_q
            note: survivor 26 (all): bit 7 of a constant inverted in 'memwr_v2', in the logic of u_writeback.scalar_pipe_q (Yosys's $memwr_v2, pin DATA, bit 7 of 10)
    SIGNOFF PARTIAL fsc_core (not signed off): 4 passed; not applicable: lock; ...

    PASS  bench        16 of 16 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 1037 s
    SIGNOFF PARTIAL fsc_top (not signed off): 4 passed; not applicable: lock; ...

The top's twelve runs take 19.3 s of simulation together. None of the top's drawn mutants sits in
the busy counter, so the new phase adds no catch to the top's score.

Not checked
-----------

Lock had nothing to compare, since the locked limits were not beside that checkout. Gate simulation
was not run, so the new phases have not yet run on the netlists. No layout check was run.
