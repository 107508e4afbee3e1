handoff-3
=========

``make handoff-1.0`` in the working build, twice, after the flow and constraint changes that C0
shares with A0 and B0. The target builds the hand-off sets of A0, B0 and C0 and compares the
checksums of A0's and B0's files with those of release 1.0, kept in ``signoff/release-1.0.sha256``.

The first run, at ``bc95262``, followed these changes:

- both constraint files take the ``func`` period from ``CLK_PERIOD``, 1000 ps when it is unset
  (``767c798``);
- the core floorplan takes a fixed outline from ``CORE_OUTLINE`` when it is set (``767c798``);
- the flow's reports, its route gates and the flat timing check sort all paths by slack
  (``c169480``);
- the top's scan stitching ends each ``clk`` chain in the strip when ``SCAN_ENDS_SOUTH`` is set
  (``2f1bc3c``).

Each is an input of A0's synthesis or layout stages, so A0's core and top were laid out again from
synthesis, and B0's ECO ran again on the new A0 core. The run ended after 13 min 42 s with::

    A0's and B0's hand-off files equal release 1.0's: 36 files

The second run, at ``97f10c0``, followed the top's repairs releasing ``test_mode``'s case analysis
(``flow/top_common.tcl``), which reran A0's top from the clock tree on and B0's top views, and
ended after 8 min 20 s with the same line.

So every file of A0's and B0's hand-off sets, GDS, LEF, Liberty, netlists, SPEF and stand-alone
SDC of both levels, is byte-identical to release 1.0's after these changes, and the release's
sign-off stands for them. The sign-off command was not run again on A0 or B0. The clean-checkout
run of release 1.1 repeats the comparison.
