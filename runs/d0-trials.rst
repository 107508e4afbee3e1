d0-trials
=========

Trial layouts of the core in a scratch folder, on P0's RTL with D0's spare islands (28 islands of
13 cells on a 6 by 6 grid), to find what the islands cost before D0's own RTL was ready. Each was
judged with ``signoff run signoff/fsc_core-d0.toml --only power`` on the trial's folder; the figures
are the sign-off's, at TT on the whole workload.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare flops' clocks
     - Downsizing
     - Cells, mW
     - Clock, mW
     - Flow setup, SS
   * - 1
     - sinks of the tree builder
     - none
     - 13.27
     - 3.16
     - +32.3 ps
   * - 2
     - each on the nearest free-running leaf net, after the tree
     - the router's power recovery at a 10 ps margin, taken back by the router
     - 12.93
     - 2.77
     - +90.4 ps
   * - 3
     - as trial 2
     - the router's power recovery at a 5 ps margin, 1,899 cells resized
     - 12.83
     - 2.77
     - +5.8 ps

P0's core, for comparison, has 12.97 mW of cells, 2.83 mW of clock power and 569 clock buffers
(core-p0-2).

Trial 1 gave the 28 spare flops 746 clock buffers in all against P0's 569: the tree builder spent
a branch on each island, and the clock tree alone rose by 0.33 mW. Hanging each spare flop on the
nearest free-running leaf net after the tree is built took the buffers back to 631 and the cells
below P0's. The router's power recovery then gave 0.10 mW in trial 3 but nothing in trial 2, and
nothing again in D0's first layout (d0-flow-1): its steps are judged by area and taken back when
they cost slack under the margin, so its outcome changes from one layout to the next. D0 therefore
uses its own downsizing (d0-flow-1).

Trial 1's instance powers split as flops 5.89 mW, clock tree 3.00 mW, clock gates 0.16 mW, hold
cells 0.24 mW (2,498 of them, 1,016 ending on a scan input), spare flops 0.035 mW (1.25 uW each)
and other logic 3.94 mW. Cell leakage at TT is about 0.01 mW in all, so swapping threshold voltages
would save nothing worth a round.
