p0-bench-1
==========

B0's benches on P0's RTL at 1.0 GHz, before any layout: B0's sources with the three P0 patches of
``7b5eb32`` applied in order, B0's patched core and top benches unchanged, the project's SRAM
models and the kit's clock gate model, every test with seed 1 in the simulator.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Tests
     - Result
   * - core
     - workload, texture, backpressure, pload, window, arith, reset, status, b0_round, b0_flag,
       b0_reset
     - 11 of 11 pass
   * - top
     - workload, texture, backpressure, pload, reset_core, reset_apb, apb, pairing, window, steer,
       steer_busy, arith then b0
     - 12 of 12 pass

The core's workload still ends after 3,752 cycles with ``issue_permille`` 1000, as in B0. The
first form of the SRAM clock monitor, bound into the core, counted the rising edges at each SRAM clock pin on the workload. Each
pin now gets exactly as many edges as its port has enabled cycles in B0 (bank reads 2,062, 2,055,
1,993 and 2,131 of 3,743 cycles; writes 1,516, 1,522, 1,468 and 1,564; the uniform SRAM's two pins
1,015 each; the program SRAM 3,100). The lanes' and the scalar unit's clocks ran in 3,129 cycles
(84%) and the dispatch link's data register in 120 (3%).

Same-address assertion
----------------------

No run fired the assertion that no cycle reads and writes one bank address, so each bank keeps a
gate on each of its pins. To see the assertion fail once, the core workload was run again with the
write address of bank 0 forced to its read address from 2,000 ns on. The assertion
``g_bank_check[0].bank_read_write_apart`` failed at 2,001.5 ns, the first cycle with both ports
enabled, and the bench then failed with 20 errors on the wrong colors that followed.

The first version of the check was a ``$error`` in the bank RAM's own ``always`` block, with no
reset qualifier. Two-state runs start from random register values, so it could fire before reset,
and it was replaced by a concurrent assertion beside the core's other ones, disabled until reset
has been seen, before the patches were committed.
