release-2
=========

Release 1.1. ``make signoff-c0 RELEASE=1`` in one command, on ``f3647ed`` in a fresh clone with a
new, empty build folder and an empty ``HOME``, 15 cores, with a CI run of a later commit beside it
for 22 minutes of the top's sign-off. ``RELEASE=1`` gives both C0 sign-off runs the release bars
(``--release``). ``signoff/pending`` is empty.

The run built the hand-off sets of A0, B0 and C0 from their sources (A0's synthesis and layout of
both levels, B0's ECO on A0's routed core and its top, C0's synthesis and layout of both levels,
with streams, views, stand-alone constraints and hand-off parasitics of each), compared A0's and
B0's checksums with release 1.0's, ran the sign-off command on C0's core and top, and then C0's own
checks and every failing case of the project's checks. It ended with status 0 after 4,934 s
(1 h 22 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Took
     - Result
   * - hand-off sets of A0, B0 and C0, both levels
     - 17 min 45 s
     - built
   * - A0's and B0's checksums against ``signoff/release-1.0.sha256``
     - seconds
     - all 36 files equal
   * - ``signoff run signoff/fsc_core-c0.toml --release``
     - 12 min 8 s
     - SIGNOFF PASS, 30 passed; antenna, rebuilt, levels, faults N/A
   * - ``signoff run signoff/fsc_top-c0.toml --release``
     - 47 min 22 s
     - SIGNOFF PASS, 31 passed; antenna, rebuilt, faults N/A
   * - ``make c0-checks checks-bad``
     - 4 min 50 s
     - every check passes, every failing case is rejected

Each report.json says ``"release": true`` and lists no check left out. ``levels`` of the top read
this run's core report. ``record`` found every figure of both within its tolerance of the rows of
``runs/signoff.csv`` that core-c0-2 and top-c0-2 wrote, so the file did not move. The layouts are
those of the working build: the final DEFs and GDS of both C0 levels, and every file of the C0
hand-off set, are byte-identical to the ones that core-c0-2 and top-c0-2 judged.

Lines of the run
----------------

::

    A0's and B0's hand-off files equal release 1.0's: 36 files
    SIGNOFF PASS fsc_core-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fsc_top-c0: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  scan_shift: 4 chains, 7100 flops, 7612 bits compared, 0 chains failing
    PASS  scan_shift: 33 chains, 66893 flops, 71117 bits compared, 0 chains failing
    PASS  four_state: 3 runs, 0 samples with an unknown bit, 0 outputs or read counts failing
    PASS  f2i_reserve: worst setup slack 185.4 ps, at least the 0 ps reserve (slow corner, func)
    PASS  vt/slvt: 978 of 31010 cells SLVT, 3.2% (at most 35.0); LVT 2537, RVT 27495
    PASS  vt/slvt: 552 of 36311 cells SLVT, 1.5% (at most 35.0); LVT 2709, RVT 33050
    func slow setup: worst 26.7 ps, total 0.0 ps, 0 ends failing
    func fast hold: worst 9.0 ps, total 0.0 ps, 0 ends failing
    shift slow setup: worst 5263.3 ps, total 0.0 ps, 0 ends failing
    shift fast hold: worst 9.0 ps, total 0.0 ps, 0 ends failing
    12 of 12 figures within 5 ps of the sign-off
    12 of 12 figures within 5 ps of the sign-off
    rejected as expected, failing: 1 3
    rejected as expected, failing: sts_word
    rejected as expected, failing: f2i_reserve f2i_reserve/kept
    rejected as expected, failing: fsc_core/setup/func/FF fsc_core/setup/func/SS fsc_core/setup/func/TT
    rc=0 seconds=4934

The largest spine-to-core skew of flat timing is 21.6 ps, at core 7 and the slow corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core-c0``
     - ``fsc_top-c0``
   * - worst setup slack, slow corner, 0.909 ns
     - +33.3 ps
     - +17.3 ps
   * - worst hold slack, fast corner
     - +8.2 ps
     - +8.0 ps
   * - utilization
     - 48.23%
     -
   * - die
     - 16,768 um²
     - 165,582 um²
   * - cells
     - 26,170 logic, 31,010 placed
     - 24,492 logic, 36,311 placed, 233,852 over both levels
   * - static IR drop, worse rail
     - 0.88%
     - 1.12%
   * - power at TT on the workload
     - 59.5 mW
     - 483.1 mW
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.5%, 99.1%
   * - mutants caught
     - 28 of 30, 20 of 20 in control
     - 30 of 30, 20 of 20 in control
   * - DRC, judged markers and router markers
     - 0, 0
     - 0, 0

Power and IR drop rest on typical-only SRAM views and are estimates.

Checksums of the C0 hand-off set
--------------------------------

From ``build/handoff/SHA256SUMS``, whose A0 and B0 lines equal ``signoff/release-1.0.sha256``::

    d65b46c49dbbb613f2455ac26770e656406ff980914932d86f38fa19f78ec9db  C0/fsc_core/fsc_core.gds
    f24d0162b8b6e4768cd1fa32ded0ed8e462a81bd6183f50ed5af7234c4a640d9  C0/fsc_core/fsc_core.lef
    6bf3b552106af9553ff8c3c9417191717183ce20a61e0883568b37c82806a009  C0/fsc_core/fsc_core.spef
    b6be1b25b675608e83e3e91e0814fced2daec3bebb95f421e558a633e6cd6f9e  C0/fsc_core/fsc_core.v
    9fe904fb21978a83fc17b6d9361d88385092ff54e8a67eb3ca1f75a409f34696  C0/fsc_core/fsc_core_fast.lib
    1bb4a99864daff44c09e0b410fb0800be9534d0e67d5d9f78bdc43dcaa9408e1  C0/fsc_core/fsc_core_func.sdc
    db45774891d56f77746cb45b05285719c736c5783b790f6e4edb9fc31e9a49ea  C0/fsc_core/fsc_core_shift.sdc
    3ea8f3eb57c1a38ce2260cb9b54bcde0dbba05184300b2b12644eafe82cb30c4  C0/fsc_core/fsc_core_slow.lib
    545010d3fa30bacc3da111fb00be50d5e4cfe6ed8a94fbed47188817dd0cfea6  C0/fsc_core/fsc_core_typical.lib
    cc008d2e596b021a776a3b4355b43627495b51c54fb5800891f57cc1a7d9257d  C0/fsc_top/fsc_top.gds
    97f28c06398299a15cd027af2f98579cb809136237b0c3a0bdd001de0905e380  C0/fsc_top/fsc_top.lef
    8b4d4387fa2a726f88609550f97f963e8cc14a927cacd4401f4048d135861fb9  C0/fsc_top/fsc_top.spef
    938432946075c257cba19db1da47cd1ff701326405efefe23d487829039c07eb  C0/fsc_top/fsc_top.v
    5e27d550f9bf1e2bf7475694d15c2b87a2472542e338907182170599eb5a349c  C0/fsc_top/fsc_top_fast.lib
    98613c114e42f9912b9b7b1d9d5e7a454bb3a12013985ba24dcafb88878216a9  C0/fsc_top/fsc_top_func.sdc
    690867b68b81cc76a2ce8e0826a96936dd0aae8b0285ff8a10c891e025a24cd0  C0/fsc_top/fsc_top_shift.sdc
    7d0d3f1fbf9ad0950018a1e4ef707c4b0f17a173b96a8a583fd9622bda99871e  C0/fsc_top/fsc_top_slow.lib
    bcb0cb2e13504d47e6fb0c66d28e30407332170c92cafca34e278136e865eca4  C0/fsc_top/fsc_top_typical.lib

The abstracts of both C0 levels carry the same checksums as A0's and B0's.

The comparison with release 1.0's list was also seen to fail once: in the working build, with the
first digit of the B0 core's GDS checksum changed in a copy of the list, ``make handoff-1.0``
printed the differing line and ``A0's or B0's hand-off files differ from release 1.0's`` and
exited with an error. The list was then restored.

What was not run
----------------

The sign-off command was not run again on A0 or B0; their hand-off files are release 1.0's. The
strip's RTL fallback for the pin readies (Grade C0, Closure, in the specification) was not needed
and is not part of the release.
