core-signoff-1
==============

The first whole sign-off of the routed core (``make core-signoff``) ran on the layout of
core-flow-1 in 19 minutes.

::

    FAIL  electrical   12 of 13 items passed, 374 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: color_ready, disp_valid, pload_valid, texreq_ready, texret_valid
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fsc_core: run once with --record, and commit it
    SIGNOFF FAIL fsc_core (not signed off): 26 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Failing checks
   :header-rows: 1

   * - Class
     - Check
     - Count
     - Figures
   * - electrical
     - port_buffers
     - 5 ports
     - color_ready, disp_valid, pload_valid, texreq_ready, texret_valid each drive an AND2 directly
   * - project
     - record
     - 1
     - no row for fsc_core in ``runs/signoff.csv``

Every other check passed, among them slack (setup 53.2 ps at SS, hold 4.8 ps at FF), clocks (port
skew 11.7 ps against 50, clock slew 36 ps against 60 at TT), drc (0 judged markers, 10,292 stock
markers), lvs, routing (0 router violations), grid, ir (0.74% against 1%), power (54.2 mW), equiv
and gatesim.

The five valid and ready inputs reach their input register through the synchronous reset gate, so
a gate of the core hangs on the top's wire. The clock tree stage now puts a BUFx2 at every link input
that reaches anything but a register or a buffer (core-flow-2). The record row is written by the
last whole run (core-signoff-2).

The worst hold path is a link input: the reference register of the port delays is clocked 25 ps
before the capturing register, derates included, and the 0 ps minimum input delay leaves the HB
cell on the input 4.8 ps over.
