core-signoff-3
==============

The whole sign-off ran on the layout of core-flow-4, the core sized for its routed cell area, with
``--record`` (``signoff run signoff/fsc_core.toml --record --out build/signoff/fsc_core``). The
configuration now holds utilisation to 46 to 50%, and its pending list still had rows for that goal
and for the missing record.

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/utilisation_pct/max: nothing fails under the pending row fsc_core:goals:utilisation_pct/max: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fsc_core:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fsc_core (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed. The two failures are the pending rows themselves, which must go
now that nothing fails under them: the utilisation is 48.15% and the record row is written. The
pending list belongs to the sign-off configuration and is not changed here.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - core-signoff-2 (123.7 um core)
     - this run (127.17 um core)
     - Limit
   * - utilisation
     - 50.71%
     - 48.15%
     - 46 to 50%
   * - setup slack, SS / TT / FF (ps)
     - 65.5 / 305.3 / 339.1
     - 28.7 / 261.1 / 319.2
     - 0
   * - hold slack, SS / TT / FF (ps)
     - 30.0 / 20.0 / 10.1
     - 29.6 / 17.8 / 7.9
     - 0
   * - port skew, SS / TT / FF (ps)
     - 11.3 / 11.0 / 10.9
     - 8.9 / 9.4 / 10.7
     - 50
   * - clock slew, TT (ps)
     - 35.9
     - 29.1
     - 60
   * - worst data slew, SS (ps)
     - 264.8
     - 264.5
     - 320
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0
   * - IR drop
     - 0.74%
     - 0.69%
     - 1%
   * - power
     - 53.8 mW
     - 54.2 mW
     -

The worst setup path is a lane's multiply-add, from ``u_lane0.u_mad.row_second_q1[0]`` to
``magnitude_q2[24]``, as in the earlier runs, with less slack on this placement. The worst hold path is a scan input
between two scheduler registers at FF, 7.9 ps. The flow's own figures for the same layout were
23.9 ps of setup and 8.2 ps of hold.

After this run the stream was made free of time stamps (9e9497f), which changes the bytes of the GDS
and none of its shapes; drc and lvs were run again on that file (core-signoff-gds).

Left open or unchecked: the deck ran on a sample of the die's windows (11,027 markers in rules that
stock blocks break too are not judged). The SRAMs are black boxes with typical timing only. Flat
timing with the top was not run.
