handoff-sdc-1
=============

The stand-alone constraints of both levels and both modes, written at ``22a5a9e`` by
``make core-sdc top-sdc`` from the A0 layouts (the rebuilt build, whose hand-off files are
byte-identical to those of handoff-1), were checked by ``make handoff-sdc`` against slack-only
sign-off runs of the same layouts. The sign-off runs, ``signoff run signoff/<level>.toml --only
slack -j 3``, are ``build/signoff/core-slack`` and ``build/signoff/top-slack``. Both passed all 36
slack items, with the figures of core-signoff-5 and top-signoff-5:

::

    PASS  slack        36 of 36 items passed, 350 s
    figures: period_ns=1 setup_slack_ns=0.05612 hold_slack_ns=0.008788
    PASS  slack        36 of 36 items passed, 382 s
    figures: period_ns=1 setup_slack_ns=0.028558 hold_slack_ns=0.008152

The first round failed on six figures. The check then read a hand-off SPEF extracted as the
sign-off extracts and the Liberty that the sign-off timed with (``785c1b0``), and the second round
passed all 24 figures.

Writing
-------

The router's ``write_sdc`` keeps the clocks, their uncertainty and propagation, the case analysis,
the loads and driving cells, the design's and the SRAMs' derates, the port delays with their
reference pins and the top's exceptions. It names the Liberty library of every driving cell, which
is the slow corner's, and writes each SRAM derate once for every corner's library. In a session with
the FF libraries alone, a probe of a few cells stopped at the first driving cell with ``Error 115:
... library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found``, and the derates of other corners'
libraries matched nothing, so the script writes both by cell name. It also drops the writer's
header, which lists the libraries of the session. The writer stops when a kind of command of the
project's file is missing from its output. Written twice, each of the four files came out
byte-identical: 1,527 commands in each file of the core and 1,754 (``func``) and 1,820 (``shift``)
in the top's.

::

    hand-off constraints: build/handoff-sdc/fsc_core/fsc_core_func.sdc, 1527 commands
    hand-off constraints: build/handoff-sdc/fsc_core/fsc_core_shift.sdc, 1527 commands
    hand-off constraints: build/handoff-sdc/fsc_top/fsc_top_func.sdc, 1754 commands
    hand-off constraints: build/handoff-sdc/fsc_top/fsc_top_shift.sdc, 1820 commands

First round
-----------

The check read each file into a fresh ``sta`` session on the hand-off netlist and the router's SPEF
with the kit's Liberty (``build/checks/handoff_sdc`` at the time). It failed on six figures, three a
level.

::

    FAIL  fsc_core/setup/func/SS: signed off 56.12 ps, stand-alone 50.28 ps, difference -5.84 ps (tolerance 5 ps)
    FAIL  fsc_core/hold/shift/SS: signed off 23.84 ps, stand-alone 38.35 ps, difference +14.51 ps (tolerance 5 ps)
    9 of 12 figures within 5 ps of the sign-off
    FAIL  fsc_top/hold/func/FF: signed off 8.15 ps, stand-alone 15.94 ps, difference +7.79 ps (tolerance 5 ps)
    9 of 12 figures within 5 ps of the sign-off

Two more runs of the same script located the differences. One read the parasitics that the sign-off
extracted (``OUT/parasitics/SS.spef``, the same at every corner) in place of the hand-off SPEF, and
the other read those parasitics and the sign-off run's copies of the sequential libraries.

The parasitics were the first cause. The hand-off SPEF was the router's extraction, whose nets carry
38.4 pF in all in the core against the sign-off's 35.1 pF (9% more), and 84.9 pF against 79.8 pF in
the top (6% more). With the sign-off's parasitics the core's setup rose by 2.3 to 6.2 ps, the top's
fell by 0.8 to 3.2 ps and the top's hold at FF fell by 6.8 ps.

The sequential Liberty was the second. The sign-off's copies differ from the kit's files only in the
``when`` line of each clock gate's falling clock arc, which they leave out. With ``scan_en`` held at
1 the kit's files give 15.7 ps more hold in ``shift`` at SS in the core (5.2 ps at TT, 1.4 ps at FF)
and 3.1 ps more at SS in the top. ``func`` and every setup figure are unchanged.

::

    <         when : "(ENA) + (!ENA * SE)";
    ---
    >

What is left with both is the reference register. The sign-off takes the register nearest the mean
clock arrival at each corner (in the core ``u_dispatch.write_thread_q[12]`` at SS,
``u_lane3.simple_q1[10]`` at TT and ``u_scheduler.g_thread[8].value_q[1]`` at FF), and a
stand-alone file names one for all three. With the sign-off's SS registers put into the top's
``func`` file, the SS figures came out exactly as signed off, 28.56 ps setup and 35.77 ps hold
(``build/handoff-sdc/refpin``). The 5 ps tolerance covers this.

Fix
---

The hand-off SPEF of each level now comes from ``flow/handoff_spef.tcl``, which reads the level's
``6_final.def`` into OpenROAD with the technology, cell and SRAM LEFs (and the core's LEF for the
top), sources the platform's ``setRC.tcl`` for the via resistances and extracts with the platform's
``rcx_patterns.rules``. One Liberty file of the kit is read first for the units of ``setRC.tcl``,
which a session without one refuses. The header's date is cleared, so that a rerun gives the same
file. ``make core-spef top-spef`` wrote both files from the A0 DEFs into ``build/handoff-sdc``
(``CORE_SPEF_DIR`` and ``TOP_SPEF_DIR``) in 1 min 14 s. Below the header each is identical to the
parasitics of the sign-off runs, so its nets carry the sign-off's 35.1 pF in the core and 79.8 pF in
the top.

::

    parasitics of fsc_core
    [INFO RCX-0045] Extract 31928 nets, 316833 rsegs, 316833 caps, 411941 ccs
    parasitics of fsc_top
    [INFO RCX-0045] Extract 38491 nets, 359927 rsegs, 359927 caps, 476645 ccs

The check reads the Liberty that the sign-off timed with. It starts from the kit's files and puts
each copy in the run's ``liberty`` folder in place of the kit's file of the same name. It cannot run
(exit 2) when that folder is missing, holds no Liberty or holds a copy that the check does not read.
Pointed at a missing folder it stopped with
``HANDOFF SDC ERROR: cannot read the sign-off run's Liberty folder build/signoff/nothing/liberty``.

Second round
------------

``make handoff-sdc`` at ``785c1b0`` on the extracted SPEFs passed all 24 figures in 3 min 42 s on
three threads (``build/checks/handoff_sdc``).

::

    Liberty: 9 files from the sign-off run's copies in build/signoff/core-slack/liberty
    PASS  fsc_core/setup/func/FF: signed off 341.12 ps, stand-alone 339.60 ps, difference -1.52 ps (tolerance 5 ps)
    12 of 12 figures within 5 ps of the sign-off
    Liberty: 9 files from the sign-off run's copies in build/signoff/top-slack/liberty
    PASS  fsc_top/setup/func/SS: signed off 28.56 ps, stand-alone 32.37 ps, difference +3.81 ps (tolerance 5 ps)
    12 of 12 figures within 5 ps of the sign-off

The same sessions with the kit's Liberty unchanged (the check's command without
``--signoff-liberty``, ``build/handoff-sdc/kit-liberty``) failed on the core's ``shift`` hold alone.

::

    FAIL  fsc_core/hold/shift/SS: signed off 23.84 ps, stand-alone 39.31 ps, difference +15.47 ps (tolerance 5 ps)
    FAIL  fsc_core/hold/shift/TT: signed off 17.40 ps, stand-alone 22.52 ps, difference +5.12 ps (tolerance 5 ps)

Every figure of the second round equals, to 0.1 ps, the first round's run with the sign-off's
parasitics and sequential Liberty, and every figure with the kit's Liberty equals the run with the
sign-off's parasitics alone.

.. list-table:: Worst slack (ps): signed off, in the first round, in the second round, and with the kit's Liberty on the extracted SPEF
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Signed off
     - First round
     - Second round
     - Kit's Liberty
   * - ``fsc_core``
     - func
     - SS
     - setup
     - 56.1
     - 50.3 (fails)
     - 56.1
     - 56.1
   * - ``fsc_core``
     - func
     - SS
     - hold
     - 23.8
     - 23.0
     - 23.7
     - 23.7
   * - ``fsc_core``
     - func
     - TT
     - setup
     - 297.3
     - 293.8
     - 297.4
     - 297.4
   * - ``fsc_core``
     - func
     - TT
     - hold
     - 17.4
     - 16.1
     - 17.3
     - 17.3
   * - ``fsc_core``
     - func
     - FF
     - setup
     - 341.1
     - 337.3
     - 339.6
     - 339.6
   * - ``fsc_core``
     - func
     - FF
     - hold
     - 8.8
     - 8.9
     - 8.8
     - 8.8
   * - ``fsc_core``
     - shift
     - SS
     - setup
     - 4,720.3
     - 4,713.7 (fails)
     - 4,720.0
     - 4,720.0
   * - ``fsc_core``
     - shift
     - SS
     - hold
     - 23.8
     - 38.4 (fails)
     - 23.7
     - 39.3 (fails)
   * - ``fsc_core``
     - shift
     - TT
     - setup
     - 4,797.3
     - 4,793.8
     - 4,797.4
     - 4,797.4
   * - ``fsc_core``
     - shift
     - TT
     - hold
     - 17.4
     - 22.3
     - 17.3
     - 22.5 (fails)
   * - ``fsc_core``
     - shift
     - FF
     - setup
     - 4,841.1
     - 4,837.3
     - 4,839.6
     - 4,839.6
   * - ``fsc_core``
     - shift
     - FF
     - hold
     - 8.8
     - 9.7
     - 8.8
     - 10.2
   * - ``fsc_top``
     - func
     - SS
     - setup
     - 28.6
     - 34.8 (fails)
     - 32.4
     - 32.4
   * - ``fsc_top``
     - func
     - SS
     - hold
     - 35.8
     - 35.4
     - 35.8
     - 35.8
   * - ``fsc_top``
     - func
     - TT
     - setup
     - 158.5
     - 161.8
     - 160.2
     - 160.2
   * - ``fsc_top``
     - func
     - TT
     - hold
     - 24.2
     - 22.3
     - 24.2
     - 24.2
   * - ``fsc_top``
     - func
     - FF
     - setup
     - 221.7
     - 223.5
     - 222.0
     - 222.0
   * - ``fsc_top``
     - func
     - FF
     - hold
     - 8.2
     - 15.9 (fails)
     - 9.1
     - 9.1
   * - ``fsc_top``
     - shift
     - SS
     - setup
     - 5,207.9
     - 5,212.5
     - 5,211.7
     - 5,211.7
   * - ``fsc_top``
     - shift
     - SS
     - hold
     - 35.8
     - 37.7
     - 35.8
     - 38.9
   * - ``fsc_top``
     - shift
     - TT
     - setup
     - 5,418.5
     - 5,422.7
     - 5,420.3
     - 5,420.3
   * - ``fsc_top``
     - shift
     - TT
     - hold
     - 24.2
     - 22.8
     - 24.2
     - 24.8
   * - ``fsc_top``
     - shift
     - FF
     - setup
     - 5,539.8
     - 5,543.3
     - 5,540.1
     - 5,540.1
   * - ``fsc_top``
     - shift
     - FF
     - hold
     - 8.2
     - 15.9 (fails)
     - 9.1
     - 9.1

Bad case
--------

``make handoff-sdc-bad`` passed in both rounds. The case's own constraints gave all 12 of its
figures exactly, and with the ``func`` period 10 ps short the check exited 1 on its three ``func``
setup figures alone. The case reads the kit's Liberty, since it has no sign-off run.

::

    rejected as expected, failing: fsc_core/setup/func/FF fsc_core/setup/func/SS fsc_core/setup/func/TT

Open and unchecked
------------------

``make signoff`` itself was not run. The check ran on the reports of the slack-only runs named
above (``CORE_SIGNOFF`` and ``TOP_SIGNOFF`` set to them). ``make handoff`` was run on the A0 build
with the stand-alone files and SPEFs from ``build/handoff-sdc``, and ships the two SPEFs with the
checksums ``ed356d49...`` (core) and ``7e97c9dc...`` (top) in place of the router's. Its other 16
files are unchanged, the 12 listed in handoff-1 and the four stand-alone files.

An integrator whose timer reads the kit's Liberty unchanged sees 15.5 ps more ``shift`` hold slack
at SS in the core than the sign-off found. That rests with the integrator's timer, and the sign-off's
figures stand.

The stand-alone files were not rewritten. Their reference registers were chosen on the router's
parasitics, which ``flow/handoff_sdc.tcl`` still reads. The platform's ``setRC.tcl`` gives V9 no
resistance, which made no difference here, since both SPEFs equal the sign-off's. Only OpenSTA read
the stand-alone files.
Recovery, removal and pulse width were not compared, nor was the flat cluster with the core's files
inside the top.
