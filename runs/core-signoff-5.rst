core-signoff-5
==============

The whole sign-off run of the core at ``cd2fbc4`` (``--out build/signoff/fsc_core``, ``--record``),
on the layout of core-flow-5 and the benches that now hold the round-robin order and the register
contents through reset. It gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (record wrote its 14 figures to
``runs/signoff.csv``).

::

    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fsc_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
     - 56.1
     - 297.3
     - 341.1
     - 23.8
     - 17.4
     - 8.8
   * - shift
     - 4,720.3
     - 4,797.3
     - 4,841.1
     - 23.8
     - 17.4
     - 8.8

The layout figures are those of core-signoff-4 (the same GDS): 47.98% utilisation, 30,448 placed
cells, 0 judged DRC markers and 0 router markers, a static drop of 0.73% and 54.1 mW on the
workload at TT. Coverage rose to 99.4% of lines and 98.6% of branches, and the mutation check
caught 28 of 30 and all 20 in control logic (mutants-1).
