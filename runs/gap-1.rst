gap-1
=====

Why the router's report gave P0's top worst path, ``color_ready`` into ``u_strip.in_flight_q[9]``,
at +22.7 ps at SS where the sign-off gave +10.9 ps (p0-flow-2 against top-p0-1). Both figures were
reproduced exactly in sessions of their own on P0's routed top (``build/fsc_top_p0/6_final.odb``
and the sign-off's ``layout/final.odb``), and the differences were then switched one at a time.
Nothing in the flow was changed by this run.

Causes
------

Two steps of the flow's final report account for the whole gap.

The reference register of the port budgets is picked on wires that are not there yet. The top's
constraints time the ``clk`` ports against the register whose clock arrival is nearest the mean,
and that pick is made when the constraints are read. The flow's final stage reads them before its
parasitics, so the pick falls on ``u_row1.u_color.g_core[1].u_receiver.u_fifo.g_entry[1].data_q[13]``.
The sign-off reads its parasitics first and picks ``u_row1.u_pload.u_stage.main_data_q[17]``,
whose arrival (521.53 ps) is the mean. On the routed wires the flow's register is 4.7 ps early,
and its late arrival 5.09 ps early, so the input budget starts 5.09 ps sooner.

The flow reads the router's own extraction. It uses the same rules file as the sign-off's
extraction but another engine: 541,028 pieces of metal and 469,205 couplings against 354,166
segments and 461,992 couplings. Nets under 2 fF come out about 16% higher and clock nets above
10 fF about 3.6% lower (``clock_trunk1_net`` 15.50 fF against 17.03 fF). On this path that is
7.72 ps off the launch reference clock, 3.99 ps off the data, 4.97 ps off the capture clock and
0.51 ps off the setup time, 7.25 ps kinder in all.

.. list-table::
   :header-rows: 1

   * - Session
     - Timer
     - Parasitics
     - Reference register
     - Slack, ps
   * - the sign-off's
     - OpenROAD
     - sign-off
     - ``main_data_q[17]``
     - 10.92
   * - constraints before parasitics
     - OpenROAD
     - sign-off
     - ``data_q[13]``
     - 16.01
   * - the flow's extraction, reference held
     - OpenROAD
     - flow
     - ``main_data_q[17]``
     - 18.85
   * - both
     - OpenROAD
     - flow
     - ``data_q[13]``
     - 23.26
   * - the flow's
     - router
     - flow
     - ``data_q[13]``
     - 22.72
   * - the router with the sign-off's order and parasitics
     - router
     - sign-off
     - ``main_data_q[7]``
     - 10.37

The parts add up: 10.92 + 5.09 + 7.25 - 0.54 (timer) = 22.72 ps. Libraries, one corner against
two, OCV, drivers, loads, uncertainty, derates and the core's view moved the figure by 0.5 ps or
less.

The core's gap runs the other way. Its worst path, register to register, was 38.9 ps in the
flow's report and 49.1 ps in the sign-off, almost all of it in the data path, where the router's
extraction gives short nets more capacitance.

What follows
------------

The flow's own figures are not changed here: the final stage's extraction feeds the hand-off
views of every released grade, whose files must stay as released. Rounds of D0 and D1 are
therefore judged on the sign-off's timing check, run with ``--only`` where a whole run is not
needed, and a top figure from the router is read as about 12 ps kinder than the sign-off's at the
port paths and a core figure as about 10 ps harsher. Moving the constraint read after the
parasitics and taking the sign-off's extraction in the final stage would close the gap to 0.55 ps
on this path (the last row); that is left for a layout that starts without released files behind
it.

Not run: hold, the core's port paths, and the route stage's extracted figure, which has the same
two causes.
