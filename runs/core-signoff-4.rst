core-signoff-4
==============

The core rebuilt from synthesis to GDS on the RTL of ``f2dbf94`` (flow at ``17ab346``), then judged
by a whole sign-off run (``--out build/signoff/fsc_core-t1``). The RTL change keeps an overflow
bit beside each lane's result and the scalar result, and adds a sim-only guard that keeps the
assertions off until a reset has been seen.

Synthesis gave 26,041 cells and 7,099 registers (9 more than before: four lane bits, the scalar
unit's bit and its three pipeline stages for EX2, and the write-back copy). The floorplan sized the
core at 127.224 x 127.440 um from the scan netlist (routed cells about 4,945 um² by the 9% growth),
against 127.17 um square before.

Every check passed except ``record``, whose stored figures came from the earlier layout:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.05612, recorded as 0.028659 (within 0.02)

.. list-table:: Figures, core-signoff-3 and this run
   :header-rows: 1

   * - Figure
     - core-signoff-3
     - core-signoff-4
   * - setup slack, func, SS / TT / FF
     - 28.7 ps at SS
     - 56.1 / 297.3 / 341.1 ps
   * - hold slack, func, SS / TT / FF
     - 7.9 ps at FF
     - 23.8 / 17.4 / 8.8 ps
   * - clock latency, skew, port skew (SS)
     -
     - 262.4, 20.4, 9.8 ps
   * - static drop
     - 0.69%
     - 0.73% (5.1 mV)
   * - power on the workload, TT
     - 54.2 mW
     - 54.1 mW
   * - drc judged and router markers
     - 0, 0
     - 0, 0 (11,273 stock markers)
   * - placed cells, cell area, utilisation
     - 30,797, 48.15%
     - 30,448, 4,938 um², 47.98%
   * - lines and branches covered
     -
     - 99.2%, 98.4%
   * - mutants caught, all and control
     -
     - 27 of 30, 19 of 20

The four survivors (a pointer of the link receiver, a reset value of the scalar write fields, and
two of the scheduler's round-robin pointer) are passed to the benches as tests to write; the check
passes with them. The F2I reserve check on this layout found all 27 kept registers and 544.3 ps of
reserve.
