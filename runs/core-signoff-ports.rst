core-signoff-ports
==================

The groups that the port buffers can move were signed off again on the layout of core-flow-2
(``--only slack,electrical,clocks,placement --out build/signoff/fsc_core-ports``, 11 minutes).

::

    PASS  placement    4 of 4 items passed, 18 s
    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  clocks       10 of 10 items passed, 656 s
    figures: ... setup_slack_ns=0.048779 hold_slack_ns=0.004766

.. list-table::
   :header-rows: 1

   * - Figure
     - core-signoff-1
     - this run
   * - port_buffers
     - 5 ports fail
     - pass
   * - setup slack, SS (ps)
     - 53.2
     - 48.8
   * - hold slack, FF (ps)
     - 4.8
     - 4.8
   * - port skew, SS (ps)
     - 11.7
     - 11.4
   * - worst slew, SS (ps, limit 320)
     - 314.8
     - 315.2

The worst slew of both runs is at ``rebuffer111/A``, on a net of the scan_en tree, where one INVx1
drives eight INVx4. Case analysis holds scan_en constant in both modes, so the flow's timer gives
these nets a 10 ps slew and repair never sees them. With the case lifted the flow reads 320.3 ps on
that pin, where sign-off reads 315.2 ps. The net passes by 5 ps, which the next change of the layout
could take away. core-flow-3 repairs slew and load with scan_en switching.

The other groups were not run again here, since the six buffers move neither the grid, the stream
nor the function. core-signoff-2 runs them all on the final layout.
