b0-bench-1
==========

The first runs of the revision B0 benches, on the B0 sources that ``eco/b0`` gives: A0's RTL,
model, benches and tests, patched with the RTL patch as of ``7712458`` and with the model and
bench patches of ``2313882``. Each level ran through a local copy of its sign-off configuration
whose ``design`` names ``eco/b0/fsc_core.json`` or ``eco/b0/design.json``, and a twin whose design
file names the same sources without the RTL patch, so that every new run also met A0's RTL.

B0 runs
-------

The model defaults to revision B0, so ``tests/gen_cases.py`` gives B0 expectations for the A0
cases without a change of its own. Only the colors of the ``arith`` cases and the status words
of 24 phases differ from A0's: most workloads write an overflow somewhere. The B0 cases come from
``tests/gen_b0_cases.py``. Both benches may now see ``fp16_overflow`` only in a phase whose model
status has it, and the core bench also fails when the flag falls without a clear pulse two cycles
earlier or a reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What it checks
   * - ``b0_round``
     - core
     - F2I with and without ``rnd`` on 96 inputs: every class of the rounding table (ties of
       both parities and signs, 1023.5, quarters, subnormals, zeros, saturation at both ends,
       infinities, NaNs), 24 further halves, 42 other values; ``rnd`` beside a vector MAD
   * - ``b0_flag``
     - core
     - 19 one-fragment phases: 65504 × 2 in each lane alone, −65504 × 2 in all lanes, the scalar
       MAD in both signs, EX2 of 16 and a MUL whose unused third source is infinite must set the
       flag exactly 10 (vector) or 11 (scalar) cycles after the overflowing instruction's
       ``sts_issue``; masked lanes, ``swe`` clear, ``vdst`` and ``sdst`` beyond W, ∞ × 1, RCP,
       RSQ and LG2 of zero, EX2 of +inf and a MAD with an infinite addend must leave it clear.
       The flag then holds for 200 cycles and through a clear of every other bit, and falls
       exactly two cycles after its clear pulse. Clear pulses swept across the set edge of a
       scalar and of a vector write: a clear that acts on the set edge leaves the flag set
   * - ``b0_reset``
     - core
     - ``rst_n`` for 8 cycles in traffic that has set the flag, the flag 0 in each of the 12
       cycles after the reset, then a set at its exact cycle from a program loaded before it
   * - ``arith`` then ``b0``
     - top
     - the A0 ``arith`` phase, both domains reset, then rounding on all eight cores; 65504 × 2 in
       each lane, in all lanes negated, in the scalar MAD and EX2 of 16 on every core, each
       read from every ``STATUS<n>`` and cleared core by core (a write of every other bit
       leaves the flag, the clear of core n leaves core n + 1), the first held through a phase
       without an overflow; every unwritten case on every core; ``rst_n`` alone and
       ``presetn`` alone in 480-fragment traffic once every core shows the flag, with a read in
       the first cycle after each reset

The top already had twelve runs, the limit, so its B0 test follows ``arith`` in one run
(``+test=arith +then=b0``). ``b0_round``, ``b0_flag``, ``b0_reset`` and ``b0`` can each be
selected alone with ``+test=``.

Results
-------

.. list-table:: Bench runs (``build/signoff/final-b0-*-bench`` and ``final-b0a0-*-bench``)
   :header-rows: 1

   * - Run
     - A0 RTL
     - B0 RTL
   * - core ``b0_round``
     - FAIL, 20 errors (``color x=2 y=0: expected ...0004..., seen ...0003...``)
     - PASS
   * - core ``b0_flag``
     - FAIL, 20 errors (no rise where one is expected)
     - PASS
   * - core ``b0_reset``
     - FAIL (``no fp16_overflow from the traffic before the reset``)
     - PASS
   * - top ``arith`` then ``b0``
     - FAIL, 20 errors (``arith`` colors)
     - PASS
   * - top ``b0_round`` alone
     - FAIL, 20 errors (colors)
     - PASS
   * - top ``b0_flag`` alone
     - FAIL, 20 errors (``apb 020: expected 00008000 ... read 00000000``)
     - PASS
   * - top ``b0_reset`` alone
     - FAIL (``fp16_overflow seen on cores 00000000 only``)
     - PASS
   * - A0 runs of the core
     - 6 of 8 fail on B0 expectations; ``backpressure`` and ``reset`` pass
     - 8 of 8 pass
   * - A0 runs of the top
     - 7 of 11 fail; ``backpressure``, ``reset_core``, ``reset_apb`` and ``steer`` pass
     - 11 of 11 pass

Lines from the B0 runs::

    cycle 1303: fp16_overflow expected from cycle 1286, 11 cycles after issue 2 of the phase
    clear at offset 0 from the set edge: fp16_overflow 011111 from the cycle before the set
    clear at offset 1 from the set edge: fp16_overflow 010000 from the cycle before the set
    cycle 810: rst_n with fp16_overflow 1, 8 colors taken, 79 fragments waiting
    cycle 27723: fp16_overflow on every core, 387 of 696 colors taken, 47 fragments waiting
    cycle 27883: STATUS5 read from the first cycle after rst_n: pslverr 0 data 00000000

Both levels keep ``issue_permille`` at 1000. The top's ``bench_cycles`` rises from 4,973 to
6,253 because the workload's final status check now clears bit 15 on all eight cores over APB;
the core's stays at 3,672. The top's runs took 28.0 s of simulation together (18.2 s on A0), the
core's 0.7 s.

.. list-table:: Coverage and mutants on the B0 RTL (``build/signoff/b0-*-coverage``, ``b0-*-mutants``)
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

No line or branch of ``fsc_f2i_round`` or of the flag in ``fsc_status`` is left uncovered. The
core's draw took two mutants from the B0 logic, ``up`` stuck at 0 in the rounding step (caught by
``b0_round``) and the flag's clear term stuck (caught by ``status``). Its two survivors are A0's
survivors 14 and 26 of mutants-1, here numbered 14 and 27, which no test within the interface
reaches. These four checks ran before the core bench's messages were reworded; the final core
bench above ran on the committed patch.

In the B0 sources the unit benches pass: ``tests/units/run_units.sh`` gives 27,191 scalar and
39,180 lane vectors with no mismatch and ``tb_fsc_core_overflow`` passes. On A0's RTL the scalar
unit bench fails 238 F2I vectors, those with ``rnd`` set whose result rounds away. The model's
tests pass in the B0 sources (212), and the 58 B0 model tests fail 12 when the model defaults to
A0.

Open
----

- The clear in the cycle of a set is checked at the core only. Through the APB crossing the top
  cannot place a ``STATUS<n>`` write on a chosen ``clk`` edge.
- The flag's delay from ``sts_issue`` is not stated at any pin. The benches take it from the
  pipeline (issue two cycles after the pick, writes at the ends of cycles 11 and 12), and the B0
  RTL meets it.
- The first read after ``rst_n`` was served without an error in this run, so the error outcome of
  that row was not seen here.
- Gate-level runs of the B0 benches were not made.
