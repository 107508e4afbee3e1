release-1
=========

``make signoff RELEASE=1`` in one command, on ``1c47e4c`` in a fresh clone with a new, empty build
folder and an empty ``HOME``, 15 cores, with the CI run of the same commit beside it for the first
20 minutes. At this commit ``make signoff`` covers both revisions, and ``RELEASE=1`` gives each of
the four sign-off runs the release bars (``--release``). ``signoff/pending`` is empty.

The run rebuilt A0 from its sources (synthesis, layout, streams, views, stand-alone constraints and
hand-off parasitics of both levels), applied the B0 patches, ran the ECO on A0's routed core and
built the B0 top and views, then ran the sign-off command on the four configurations, flat timing of
both clusters and the project's own checks of both revisions with their failing cases. It ended with
status 0 after 8,031 s (2 h 14 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Took
     - Result
   * - hand-off sets of A0 and B0, both levels
     - 13 min 45 s
     - built
   * - ``signoff run signoff/fsc_core.toml --release``
     - 15 min 30 s
     - SIGNOFF PASS, 29 passed; frozen, antenna, rebuilt, levels, faults N/A
   * - ``signoff run signoff/fsc_top.toml --release``
     - 42 min 44 s
     - SIGNOFF PASS, 30 passed; frozen, antenna, rebuilt, faults N/A
   * - ``signoff run signoff/fsc_core-b0.toml --release``
     - 13 min 42 s
     - SIGNOFF PASS, 30 passed; antenna, rebuilt, levels, faults N/A
   * - ``signoff run signoff/fsc_top-b0.toml --release``
     - 39 min 55 s
     - SIGNOFF PASS, 31 passed; antenna, rebuilt, faults N/A
   * - ``make top-flat``, ``make b0-top-flat``
     - 2 min 11 s
     - met in ``func`` and ``shift`` at SS and FF, both revisions
   * - ``make checks checks-bad b0-checks``
     - 6 min 4 s
     - every check passes, every failing case is rejected

Each report.json says ``"release": true`` and lists no check left out. ``levels`` of ``fsc_top``
read this run's ``fsc_core`` report, and that of ``fsc_top-b0`` this run's ``fsc_core-b0`` report.
``record`` found every figure of all four within 2% of ``runs/signoff.csv``, so the file did not
move. The N/A checks give their reasons in the reports: antenna "the kit has no antenna rules",
rebuilt "no [[rebuilt]] view is listed" (the project commits no views), faults "no [[fault]] is
listed for this run", frozen of A0 "the configuration freezes nothing" and levels of a core "no
macro is a hardened block with a gds and no netlist".

Sign-off
--------

::

    SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 218 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fsc_core-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 147 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fsc_top-b0: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``fsc_core``
     - ``fsc_top``
     - ``fsc_core-b0``
     - ``fsc_top-b0``
   * - worst setup slack, ``func``, SS / TT / FF
     - +56.1 / +297.3 / +341.1 ps
     - +28.6 / +158.5 / +221.7 ps
     - +56.1 / +298.2 / +340.1 ps
     - +28.6 / +158.5 / +221.7 ps
   * - worst hold slack, SS / TT / FF
     - +23.8 / +17.4 / +8.8 ps
     - +35.8 / +24.2 / +8.2 ps
     - +21.4 / +16.7 / +8.7 ps
     - +35.8 / +24.2 / +8.2 ps
   * - worst setup slack, ``shift``, SS
     - +4,720 ps
     - +5,208 ps
     - +4,723 ps
     - +5,208 ps
   * - static IR drop
     - 0.73%
     - 1.02%
     - 0.73%
     - 1.02%
   * - power on the workload, TT (estimate)
     - 54.1 mW
     - 440.5 mW
     - 54.2 mW
     - 440.3 mW
   * - placed cells / logic cells
     - 30,448 / 26,028
     - 36,415 / 24,815
     - 30,581 / 26,147
     - 36,415 / 24,815
   * - logic cells over both levels
     -
     - 233,039
     -
     - 233,991
   * - ECO cells added / removed / moved / resized
     -
     -
     - 135 / 2 / 0 / 0
     -
   * - utilization
     - 47.98%
     -
     - 48.06%
     -
   * - DRC markers judged / router markers
     - 0 / 0 (11,273 stock)
     - 0 / 0 (127,095 stock)
     - 0 / 0 (11,301 stock)
     - 0 / 0 (127,118 stock)
   * - coverage, lines / branches
     - 99.4% / 98.6%
     - 99.5% / 99.1%
     - 99.4% / 98.6%
     - 99.5% / 99.1%
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The two core survivors are those of mutants-2 (14, a stuck pop in the program-load receiver, and 26,
an inverted constant of the scalar write mask); the run names them again.

Own checks
----------

Flat timing from the final netlists and extracted parasitics, A0 then B0::

    func slow setup: worst 211.3 ps, total 0.0 ps, 0 ends failing
    func fast hold: worst 8.9 ps, total 0.0 ps, 0 ends failing
    shift slow setup: worst 5214.1 ps, total 0.0 ps, 0 ends failing
    shift fast hold: worst 8.9 ps, total 0.0 ps, 0 ends failing
    func slow setup: worst 211.3 ps, total 0.0 ps, 0 ends failing
    func fast hold: worst 8.8 ps, total 0.0 ps, 0 ends failing
    shift slow setup: worst 5214.0 ps, total 0.0 ps, 0 ends failing
    shift fast hold: worst 8.8 ps, total 0.0 ps, 0 ends failing

The largest spine-to-core skew is 17.7 ps in A0 and 17.6 ps in B0, both at core 6 and the slow
corner (at most 30 ps).

A0::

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

B0, with core chain 3 one flop longer (1,776) and each top chain that holds it one longer too::

    PASS  scan_shift: 4 chains, 7100 flops, 7612 bits compared, 0 chains failing
    PASS  scan_shift: 33 chains, 66894 flops, 71118 bits compared, 0 chains failing
    PASS  four_state: 3 runs, 0 samples with an unknown bit, 0 outputs or read counts failing
    PASS  f2i_reserve/kept: all 27 kept registers are in the netlist
    PASS  f2i_reserve: worst setup slack 156.4 ps, at least the 0 ps reserve (slow corner, func)
    PASS  vt/slvt: 842 of 30581 cells SLVT, 2.8% (at most 35.0); LVT 2184, RVT 27555
    12 of 12 figures within 5 ps of the sign-off      (fsc_core-b0, hand-off constraints)
    12 of 12 figures within 5 ps of the sign-off      (fsc_top-b0, hand-off constraints)

The A0 SLVT share is not part of ``make signoff``. ``scripts/check_vt.py`` on this build's netlists
after the run gave::

    PASS  vt/slvt: 841 of 30448 cells SLVT, 2.8% (at most 35.0); LVT 2185, RVT 27422
    PASS  vt/slvt: 606 of 36415 cells SLVT, 1.7% (at most 35.0); LVT 1877, RVT 33932
    PASS  vt/slvt: 251 of 24849 cells SLVT, 1.0% (at most 35.0); LVT 278, RVT 24320

(core routed, top routed, top synthesized). Global routing of A0 ended with no overflow at either
level (``route: global route overflow 0`` in both route logs). The ECO's incremental global route
prints no overflow count; its detailed route ended with 0 rule markers and 0 antenna violations.

Rebuilt files
-------------

Every file of both hand-off sets is byte-identical to the working build's: the two checksum lists
are equal. A0's GDS, netlists, router SPEF, slow views and hand-off parasitics carry the checksums
that signoff-a0-1 recorded. B0's core DEF, netlist, GDS and slow view are those of the ECO rerun at
``192b169``, which equalled the ones that core-b0-6 and top-b0-3 judged. The run's
``build/handoff/SHA256SUMS``::

    35ba5a30682f4b7249902d88bedf5775033abfa5f2f293608224061a3fe4cdbf  A0/fsc_core/fsc_core.gds
    f24d0162b8b6e4768cd1fa32ded0ed8e462a81bd6183f50ed5af7234c4a640d9  A0/fsc_core/fsc_core.lef
    ed356d49465d4797929afd5dda5b0abfc5446c0d84c24e8c48887e43c9a60811  A0/fsc_core/fsc_core.spef
    c33b72a59be49f40d2a1eb16034a30573503eb6d000ceb9e597ba3dd5dead06b  A0/fsc_core/fsc_core.v
    72e46aa4448ebf91e5fc0c820518ac28c9ed7696511f7a69173d2faeab66ca08  A0/fsc_core/fsc_core_fast.lib
    ba4e0a17c600b26f96efeccd396a79fdcb591c08820c92380d6eaa24a3dfa04d  A0/fsc_core/fsc_core_func.sdc
    bcf6b1c58e807c3a569a93a6eac0f2a9c40a5eb52dd37c605e2d028ef7f42d5c  A0/fsc_core/fsc_core_shift.sdc
    d54bd4e8646395dda88e8117ef36fee6e9a01b58bfa30a2573b8e28e1c7ce038  A0/fsc_core/fsc_core_slow.lib
    34e143059d018b51dc6a7958e17c303cc8c1843ad3fdfa9a4c74ec0f20988821  A0/fsc_core/fsc_core_typical.lib
    304dcc8f9e38a56770690e1f3f258f1b6b5ee94a39adf6a902366ede1b88ffdf  A0/fsc_top/fsc_top.gds
    97f28c06398299a15cd027af2f98579cb809136237b0c3a0bdd001de0905e380  A0/fsc_top/fsc_top.lef
    7e97c9dc5ea1d8f5cca25a411d1b800170f18b874646d624858c3087a8155575  A0/fsc_top/fsc_top.spef
    87723f2a55be166385c22aa2d1236a514e1b14d993a2732f177f3fa772faf000  A0/fsc_top/fsc_top.v
    5dae55ffa22db989dab693aca973aff5f524c8ec1af4b1ade4f090c114974a00  A0/fsc_top/fsc_top_fast.lib
    ea1b328dc7d9b16e30b6f27b383ae1afc5782514c3146060d23a94fe4569b4c5  A0/fsc_top/fsc_top_func.sdc
    50521e0334a6e049bfb890d4ff0cf22e6f4293cafd52c0b4cb764726e9ca362c  A0/fsc_top/fsc_top_shift.sdc
    ed7bcb4648c51af7bb4d38fb8fb4780d59f674f9b3e6f61d48cabffb1a64c627  A0/fsc_top/fsc_top_slow.lib
    942713a8fb8978244b15ec93bac29cdf392b6f1cf79493b9822bce1db40fbbb5  A0/fsc_top/fsc_top_typical.lib
    21524e8a912ceacfaa22be37f3bfb835631b93f8fda9fcafb5134cbc44407e7d  B0/fsc_core/fsc_core.gds
    f24d0162b8b6e4768cd1fa32ded0ed8e462a81bd6183f50ed5af7234c4a640d9  B0/fsc_core/fsc_core.lef
    19fbbcbc5df3e7f00f5076af36a64da9ff81111603050937e6841a994198c868  B0/fsc_core/fsc_core.spef
    c6aa3bbd11f5a9788e855bba33d4b0025261e8e9e9a5397b4698bbad3a013853  B0/fsc_core/fsc_core.v
    a2cf73a7dab8933837b23b1da4651aface52ea7e5ee9d871ad89b4e9fd4f3899  B0/fsc_core/fsc_core_fast.lib
    096c70a8089f24e19b67e2ee9c2ee736a425347040469a8cffdde5a05445dd6b  B0/fsc_core/fsc_core_func.sdc
    061022b601746e1ddfe9619c71d45bc81cfe57bd8c5d7e2d637cc5a14c532037  B0/fsc_core/fsc_core_shift.sdc
    ee72af6b8c290bbdada08a00348511e255986d42941ee21a07c363f07e0d98aa  B0/fsc_core/fsc_core_slow.lib
    deea3d914cfcd4109f103f078feb960f651395b814ed942ee8c36b9915b2ba4f  B0/fsc_core/fsc_core_typical.lib
    4937df9c2ac32e224c29fba7fc9fa2c0d1fb9829bb1b61375d78ef6f23d8f479  B0/fsc_top/fsc_top.gds
    97f28c06398299a15cd027af2f98579cb809136237b0c3a0bdd001de0905e380  B0/fsc_top/fsc_top.lef
    7e97c9dc5ea1d8f5cca25a411d1b800170f18b874646d624858c3087a8155575  B0/fsc_top/fsc_top.spef
    87723f2a55be166385c22aa2d1236a514e1b14d993a2732f177f3fa772faf000  B0/fsc_top/fsc_top.v
    cdee577928f2957236ac29f45bfcef29dfa5c3c1583cfa07732f1fd33fe2dd2b  B0/fsc_top/fsc_top_fast.lib
    ea1b328dc7d9b16e30b6f27b383ae1afc5782514c3146060d23a94fe4569b4c5  B0/fsc_top/fsc_top_func.sdc
    50521e0334a6e049bfb890d4ff0cf22e6f4293cafd52c0b4cb764726e9ca362c  B0/fsc_top/fsc_top_shift.sdc
    d107f7727e4c36567cc65748d7dd6b43af69afdfd79ff170d9849f1946f21afb  B0/fsc_top/fsc_top_slow.lib
    d41285454d7d1df15433d0c1a8f0369614569035a6c43e733d11c8dd5cabaef1  B0/fsc_top/fsc_top_typical.lib

B0's abstracts, and its top's netlist, parasitics and constraints, equal A0's, since the ECO keeps
the core's pins and outline and leaves the top unchanged.

Not run
-------

Nothing of ``make signoff`` was skipped.
