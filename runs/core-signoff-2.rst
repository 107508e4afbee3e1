core-signoff-2
==============

The whole sign-off ran once more on the layout of core-flow-3, with ``--record`` so that the record
check has figures to hold later runs to (``signoff run signoff/fsc_core.toml --record --out
build/signoff/fsc_core``, 17 minutes).

::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_issue_permille=1000 bench_cycles=3672 synth_cells=25958 die_area_um2=15871 core_area_um2=15332 cell_area_um2=4935.6 wire_length_um=2.2109e+05 power_mw=53.812 period_ns=1 setup_slack_ns=0.065529 hold_slack_ns=0.010143 timed_endpoints=30512 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS fsc_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - core-signoff-1
     - this run
     - Limit
   * - setup slack, SS / TT / FF (ps)
     - 53.2 / 303.0 / 342.2
     - 65.5 / 305.3 / 339.1
     - 0
   * - hold slack, SS / TT / FF (ps)
     - 29.0 / 13.0 / 4.8
     - 30.0 / 20.0 / 10.1
     - 0
   * - port skew, SS (ps)
     - 11.7
     - 11.3
     - 50
   * - clock slew, TT (ps)
     - 36.0
     - 35.9
     - 60
   * - worst data slew, SS (ps)
     - 314.8 (scan_en tree)
     - 264.8
     - 320
   * - port_buffers
     - 5 ports fail
     - pass
     -
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0
   * - IR drop
     - 0.74%
     - 0.74%
     - 1%
   * - power
     - 54.2 mW
     - 53.8 mW
     -
   * - utilisation
     - 50.68%
     - 50.71%
     -

The worst hold path is now the uniform RAM's write data from the program load buffer, 10.1 ps at
FF. The link inputs, worst in core-signoff-1, no longer set the figure. The record file is written by the sign-off tool and is
committed as it wrote it.

Left open or unchecked: the deck runs the DRC on 36 of the die's 169 windows (10,402 markers in 9
rules that stock blocks break too are not judged). The SRAMs are black boxes with typical timing
only, so their paths, power and IR drop are estimates. Flat timing with the top was not run.
