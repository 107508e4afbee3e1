signoff-a0-1
============

``make signoff`` in one command, on ``7b046b3`` in a fresh clone with a new, empty build folder and
an empty ``HOME``, 15 cores shared with other runs. The commit holds the outline goals of RTL freeze
in the limits, the review fixes of the specification, benches and hand-off constraints, and A0's RTL
of ``f2dbf94``. At that commit ``make signoff`` covered A0 only: the B0 rules came later.

It rebuilt both levels from their sources (synthesis, layout, streams, the three timing views and
the abstract of each level, the stand-alone constraints of each mode and the hand-off parasitics),
ran the sign-off command on each level, flat timing of the cluster, and the project's own checks
with their failing cases. It ended with status 0 after 4,378 s (1 h 13 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Took
     - Result
   * - hand-off set of both levels
     - 7 min 39 s
     - built
   * - ``signoff run signoff/fsc_core.toml``
     - 12 min
     - SIGNOFF PASS, 29 passed; frozen, antenna, rebuilt, levels, faults N/A
   * - ``signoff run signoff/fsc_top.toml``
     - 48 min
     - SIGNOFF PASS, 30 passed; frozen, antenna, rebuilt, faults N/A
   * - ``make top-flat``
     - 1 min 30 s
     - met in ``func`` and ``shift`` at SS and FF
   * - ``make checks checks-bad``
     - 4 min
     - every check passes, every failing case is rejected

Sign-off
--------

::

    SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2883 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals include the outline of RTL freeze: ``die_area_um2`` 16,768 (at most 16,800) for the core
and 165,582 (at most 165,600) for the top. ``record`` found every figure within 2% of
``runs/signoff.csv``, so no figure moved and the recorded rows stand.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``fsc_core``
     - ``fsc_top``
   * - worst setup slack, ``func``, SS / TT / FF
     - +56.1 / +297.3 / +341.1 ps
     - +28.6 / +158.5 / +221.7 ps
   * - worst hold slack, SS / TT / FF
     - +23.8 / +17.4 / +8.8 ps
     - +35.8 / +24.2 / +8.2 ps
   * - worst setup slack, ``shift``, SS
     - +4,720 ps
     - +5,208 ps
   * - failing ends, every mode and corner
     - 0
     - 0
   * - static IR drop
     - 0.73%
     - 1.02%
   * - power on the workload, TT
     - 54.1 mW
     - 440.5 mW
   * - placed cells / logic cells
     - 30,448 / 26,028
     - 36,415 / 24,815; 233,039 logic cells over both levels
   * - cell area, utilization
     - 4,938 um², 47.98%
     - 5,937 um²
   * - die
     - 129.384 x 129.600 um
     - 294.84 x 561.60 um
   * - DRC markers judged / router markers
     - 0 / 0 (11,273 stock)
     - 0 / 0 (127,095 stock)
   * - coverage, lines / branches
     - 99.4% / 98.6%
     - 99.5% / 99.1%
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Own checks
----------

Flat timing of both levels from their final netlists and extracted parasitics::

    func slow setup: worst 211.3 ps, total 0.0 ps, 0 ends failing
    func fast hold: worst 8.9 ps, total 0.0 ps, 0 ends failing
    shift slow setup: worst 5214.1 ps, total 0.0 ps, 0 ends failing
    shift fast hold: worst 8.9 ps, total 0.0 ps, 0 ends failing

The largest spine-to-core skew of ``reports/flat_func.rpt`` is 17.7 ps, at core 6 and the slow
corner (at most 30 ps).

::

    PASS  scan_shift: 4 chains, 7099 flops, 7611 bits compared, 0 chains failing
    PASS  scan_shift: 33 chains, 66886 flops, 71110 bits compared, 0 chains failing
    PASS  four_state: 3 runs, 0 samples with an unknown bit, 0 outputs or read counts failing
    PASS  f2i_reserve/kept: all 27 kept registers are in the netlist
    PASS  f2i_reserve: worst setup slack 544.3 ps, at least the 250 ps reserve (slow corner, func)
    12 of 12 figures within 5 ps of the sign-off      (fsc_core, hand-off constraints)
    12 of 12 figures within 5 ps of the sign-off      (fsc_top, hand-off constraints)
    rejected as expected, failing: 1 3
    rejected as expected, failing: sts_word
    rejected as expected, failing: f2i_reserve f2i_reserve/kept
    rejected as expected, failing: fsc_core/setup/func/FF fsc_core/setup/func/SS fsc_core/setup/func/TT

The SLVT share is not part of ``make signoff``. ``scripts/check_vt.py`` on this build's netlists gives
the same counts as core-flow-5 and top-flow-3: 2.8% of the core's routed cells, 1.0% of the top's
synthesized cells and 1.7% of its routed cells.

Rebuilt files
-------------

Every file that the earlier build held is byte-identical to the signed-off one of core-signoff-5,
top-signoff-5 and handoff-1:

::

    35ba5a30...  fsc_core/6_final.gds      304dcc8f...  fsc_top/6_final.gds
    c33b72a5...  fsc_core/6_final.v        87723f2a...  fsc_top/6_final.v
    03ed53a3...  fsc_core/6_final.spef     f8f421b8...  fsc_top/6_final.spef
    d54bd4e8...  fsc_core_slow.lib         ed7bcb46...  fsc_top_slow.lib

The hand-off parasitics (``fsc_core.spef`` ``ed356d49...``, ``fsc_top.spef`` ``7e97c9dc...``) and
the stand-alone constraints are new in this run, and equal those of handoff-sdc-1. Synthesis of the
top gave 24,857 cells (24,849 without the eight cores) and 10,094 registers, the figures of the
specification's Size of the top.

Not run
-------

Revision B0, whose rules and configurations came after this commit.
