top-signoff-4
=============

The whole sign-off run of the top at ``cd2fbc4`` (``--out build/signoff/fsc_top``, ``--record``,
50 min, 36 of them in ``drc``), on the layout of top-flow-3, beside the core's passing run
core-signoff-5 on the same core GDS and RTL. Every design check passed, ``levels`` included, and
the run wrote the top's 17 figures to ``runs/signoff.csv``. The verdict was FAIL only because the
pending list still held the row for the top's missing record, which the run read at its start:

::

    PASS  drc          3 of 3 items passed, 2131 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fsc_top:record: remove the row
    SIGNOFF FAIL fsc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The row was removed and the run repeated without ``--record`` (top-signoff-5), so that ``record``
compares the figures.

.. list-table:: Worst slack by mode and corner (ps); no end fails, so TNS is 0 everywhere
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 28.6
     - 158.5
     - 221.7
     - 35.8
     - 24.2
     - 8.2
   * - shift
     - 5,207.9
     - 5,418.5
     - 5,539.8
     - 35.8
     - 24.2
     - 8.2

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency (SS), skew, port skew
     - 505.9, 29.1, 15.8 ps
   * - static drop
     - 1.02%
   * - power on the workload, TT
     - 440.5 mW (estimate: typical-only SRAM views)
   * - DRC judged markers, stock markers, router markers
     - 0, 127,095, 0
   * - placed cells of the top, cell area
     - 36,415, 5,937 um²
   * - logic cells, top and over both levels
     - 24,815, 233,039
   * - lines and branches covered
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20

The worst setup end is ``color_ready`` at the south pin into the strip's fragment count
(``u_strip.in_flight_q[5]``), and the worst hold end ``apb_pwdata[12]`` into the APB slave at FF.
