top-cts-trials
==============

Trials of the top's clock tree and repairs in a scratch copy of the build, on the earlier core outline
(125.874 x 126.09 um), before ``fc20498``; the last one ran on the layout of top-flow-1. Each settled
one choice of ``flow/fsc_top/cts.tcl``, ``flow/fsc_top/route.tcl`` or the repair settings.

Trees below the taps
--------------------

The trunk (clock pin, root buffer, one buffer at each row's tap) and the branch roots were placed by
hand. With the trees then built by ``clock_tree_synthesis -clk_nets`` on the branch nets and every
clock gate's output, the branches behind the 100 clock gates were not balanced against the rest: the
registers of one row stage spread over 180 ps (row 0: 277 to 458 ps at the slow corner). Built with a
clock of its own at each branch root, and ``clk`` removed for the build, each tree was balanced
through its gates to about 10 ps (row 0: 369 to 379 ps). The tree builder also delayed one tree by 88
ps for hold into another (CTS-0957); ``-no_tree_balance`` leaves the alignment to the branch delays.

Branch delays
-------------

The trees alone end between 180 and 270 ps behind their roots, and the trunk adds about 50 ps a row,
so the registers of the rows and the cores' port registers first lay 80 ps apart. Each branch root
(the two cores' clock pins, each row's tree, the strip's tree) is now delayed by a chain of
BUFx4_ASAP7_75t_L, whose last cell is resized to the closest drive, to the latest of all branches at
the slow corner. The cores' port registers are taken at their pin's arrival plus the middle of the
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` (244 ps slow, 149 ps fast). Before routing
every row then sat within 7 ps of its cores at the slow corner and within 12 ps at the fast one.

Repairs at the top
------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Before
     - After
   * - repair of slew and load on the global routes sharpened every net into or over a core against
       crosstalk (RSZ-9972, 4,668 nets)
     - 4,540 buffers, then 8,706 hold buffers for 633 ends
     - 7 buffers, with ``set_signoff_parts -noise_cures 0`` in ``tools/top_layout.tcl``
   * - hold repair pads ends that already meet its margin
     - 92 ends under 8 ps drew 4,620 buffers (5,757 at a margin of 0, with no end failing)
     - 91 buffers, with ``-hold_missed_only`` through ``repair_hold``
   * - the func bound on ``scan_in`` ignored clock latency while the input delay counts from the
       reference register behind the tree (552.9 ps)
     - setup -148.9 ps on 9 core scan inputs of rows 2 and 3
     - bound counts latency; no failing end
   * - sign-off wants a buffer at every port that switches
     - south pins straight into strip registers
     - ``buffer_ports`` after timing-driven placement, 569 port buffers

Hold on the extracted routes was first repaired to 8 ps, which left the port inputs 5.0 ps short at
the slow corner in flat timing, where the port budgets count from a reference register among the
cores'. The route stage now repairs hold on the extracted routes to 16 ps (1,894 cells), after which
flat timing keeps 14.0 ps at slow and 8.2 ps at fast.
