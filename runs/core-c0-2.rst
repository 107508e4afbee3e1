core-c0-2
=========

The whole sign-off of grade C0's core (``signoff/fsc_core-c0.toml``, ``--record``) at ``bc95262``
in the working build, on the layout of c0-flow-2 and C0's sources with the C0 bench patch. It
wrote the ``fsc_core-c0`` rows of ``runs/signoff.csv``.

The run before it, core-c0-1 at ``2f1bc3c`` on the same layout, passed the same 29 checks and
failed only ``record``, since no row for ``fsc_core-c0`` existed yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fsc_core-c0: run once with --record, and commit it

Verdict
-------

::

    PASS  frozen       4 of 4 items passed, 137 s
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      22 of 22 items passed, 848 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fsc_core-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 18 min 55 s beside other runs. ``frozen`` compared ports, pins, pin order and outline
with A0's final DEF, and all four are A0's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (release-1)
     - C0 (core-c0-2)
   * - period
     - 1.000 ns
     - 0.909 ns
   * - worst setup slack, slow corner
     - +56.1 ps
     - +33.3 ps
   * - worst hold slack, fast corner
     - +8.8 ps
     - +8.2 ps
   * - utilization (cells, taps and macros over the core)
     - 47.98%
     - 48.23%
   * - die
     - 16,768 um²
     - 16,768 um²
   * - static IR drop, VDD
     - 0.73%
     - 0.88%
   * - power at TT on the workload
     - 54.1 mW
     - 59.5 mW
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
   * - mutants caught
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control

The worst setup path runs from the operand collector's register ``u_operand.execute_b_q[59]`` into
the first stage of lane 3's multiply-add (``u_lane3.u_mad.addend_q1[12]``). The worst hold path is
a scan hop, ``u_program_load.lower_q[61]`` to ``u_pload_buffer.entry0_q[35]/SI``. The power and
IR-drop figures rest on the SRAMs' typical-only views and the SRAM power of the C0 limits, so they
are estimates.

The two surviving mutants are A0's survivors 14 and 26 of mutants-2, numbered 14 and 27 in B0's and
C0's sources: a stuck pop in the program-load link receiver, reachable only by a transfer without a
grant, and the reset value of a component bit in the scalar write fields, which changes a write mask
only while that write is disabled.
