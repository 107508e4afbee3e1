top-signoff-5
=============

The top's whole sign-off run repeated at ``eb76ed9`` (``--out build/signoff/fsc_top-final2``), with
the pending list empty and the top's figures in ``runs/signoff.csv`` from top-signoff-4. The design,
RTL, benches and layout are those of ``cd2fbc4``; only the run records and the pending list changed.

::

    PASS  drc          3 of 3 items passed, 2276 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of top-signoff-4 (same GDS and benches): worst setup slack +28.6 ps and hold
+8.2 ps, no failing end in any mode or corner, static drop 1.02%, 0 judged DRC markers, coverage
99.5% of lines and 99.1% of branches, 30 of 30 mutants caught. ``levels`` read the core's passing run
core-signoff-5 on the same core GDS and RTL.
