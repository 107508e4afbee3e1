mutants-1
=========

The whole runs core-signoff-4 and top-signoff-3 passed their mutation checks with survivors: four in
the core's draw and three in the top's, all in the cores' RTL. Each survivor got a directed test in
the benches, written from the specification, which now states the round-robin order of picks and
sends (the lowest ready context above the bank's last one, from context 0 after reset) and that the
banks and the program and uniform RAMs keep their contents through ``rst_n``. No RTL changed.

The new phases sit at the end of the core's ``reset`` run and the top's ``reset_core`` run: a reset
in the middle of a register fill, after which every context must emit the value it wrote before the
reset and the colors and texture requests of chosen banks must leave in round-robin order, and a
phase that a fixed lowest-context priority would fail.

Runs of lock, design, bench and mutants at ``cd2fbc4`` (``--out build/signoff/mut-core`` and
``mut-top``) drew the same mutants:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (whole runs)
     - After
   * - ``fsc_core``
     - 27 of 30, 19 of 20 in control
     - 28 of 30, 20 of 20 in control
   * - ``fsc_top``
     - 29 of 30, 19 of 20 in control
     - 30 of 30, 20 of 20 in control

Two core survivors remain, and no test within the interface can catch them:

- survivor 14, ``u_pload_buffer.pop`` stuck at 1 in the link receiver, acts only when the receiver's
  second entry is full and its head is not taken. The link grants at most two beats, so a third
  never arrives. A probe of every core run and three top runs found that state 0 times.
- survivor 26 inverts the reset value of the scalar write's component bit. It changes a bank's write
  mask only in cycles in which that bank's write enable is low, so no register and no output
  changes. The check's analysis of RAM pins changed while idle did not finish on it.
