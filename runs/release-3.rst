release-3
=========

Release 1.2. ``make signoff-p0 RELEASE=1`` in one command, on ``007ee90`` in a fresh clone with a
new, empty build folder and an empty ``HOME``, 15 cores, with no other run beside it. ``RELEASE=1``
gives both P0 sign-off runs the release bars (``--release``). ``signoff/pending`` is empty.

The run built the hand-off sets of A0, B0, C0 and P0 from their sources (A0's synthesis and layout
of both levels, B0's ECO on A0's routed core and its top, C0's and P0's synthesis and layout of
both levels, with streams, views, stand-alone constraints and hand-off parasitics of each),
compared A0's and B0's checksums with release 1.0's and C0's with release 1.1's, ran the sign-off
command on P0's core and top, and then P0's own checks with its power figures and every failing
case of the project's checks. It ended with status 0 after 5,634 s (1 h 34 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - hand-off sets of A0, B0, C0 and P0, both levels
     - built, 72 files
   * - ``make handoff-compare``
     - A0's and B0's 36 files equal release 1.0's, C0's 18 equal release 1.1's
   * - ``signoff run signoff/fsc_core-p0.toml --release``
     - SIGNOFF PASS, 29 passed (lock, antenna, rebuilt, levels and faults not applicable), about 14 min
   * - ``signoff run signoff/fsc_top-p0.toml --release``
     - SIGNOFF PASS, 30 passed (lock, antenna, rebuilt and faults not applicable), about 44 min
   * - P0's own checks and power figures
     - all pass
   * - failing cases (``make checks-bad``)
     - all nine rejected as expected

The lock check is not applicable in the clone, where the sign-off finds no locked limits to compare
with. The working build's runs core-p0-2 and top-p0-1 passed it with the same limits files.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core-p0``
     - ``fsc_top-p0``
   * - ``power_mw`` at TT on the workload
     - 37.47 mW (at most 45.8)
     - 306.76 mW (at most 374)
   * - cells, ``power_mw - macro_power_mw``
     - 12.97 mW (at most 13.0)
     - 7.00 mW, the top's own
   * - worst setup, SS
     - +49.1 ps
     - +10.9 ps, ``color_ready`` to ``u_strip.in_flight_q[9]``
   * - worst hold, FF
     - +10.0 ps
     - +10.2 ps
   * - core utilization
     - 48.17%
     -
   * - static IR drop
     - 0.62%
     - 0.71%

P0's own checks: scan shift of 4 and 33 chains clean, four-state clean, F2I final stage 259.1 ps,
SLVT 3.0% and 1.9%, flat timing met in ``func`` and ``shift`` at SS and FF with spine-to-core skew
at most 17.7 ps, the hand-off constraints 24 of 24 figures within 5 ps of the sign-off, 86.4% of
the flops behind a clock gate, and the core idle after reset at 12.92 mW.

P0's hand-off set is byte-identical to the working build's, and its 18 checksums are kept in
``signoff/release-1.2.sha256`` for later releases. Every figure above equals core-p0-2's,
top-p0-1's and p0-checks-1's.
