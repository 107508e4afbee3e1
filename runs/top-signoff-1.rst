top-signoff-1
=============

The first whole sign-off of the top, ``signoff run signoff/fsc_top.toml --out build/signoff/fsc_top
-j 8``, on the layout of top-flow-1 (``7aa4b6f``) and the core of 01:28. It took 1 h 13 min of wall
time, 8.7 h of processor time and at most 9.4 GB in one process; the drc deck ran on 342 of the die's
1,710 windows and finished last. The verdict was ``SIGNOFF FAIL``.

Sixteen checks failed only on their pending rows, which still say that there is no routed top: equiv,
rtl, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks,
electrical, constrained and exceptions. Each of them passed every item of its own.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Slow (SS)
     - Typical (TT)
     - Fast (FF)
   * - setup slack, func
     - 97.9 ps
     - 205.3 ps
     - 273.3 ps
   * - hold slack, func and shift
     - 29.4 ps
     - 16.9 ps
     - 7.3 ps
   * - mean clk arrival at the top's registers
     - 498.3 ps
     - 375.1 ps
     - 304.6 ps
   * - port registers off the mean, at most
     - 14.6 ps
     - 8.7 ps
     - 10.7 ps

Clock skew was 35.5 ps and the largest clock-pin slew 33.3 ps (limit 60). The worst setup path runs
from ``color_ready`` into the clock gate of the strip's color skid stage, and the worst hold paths
are south inputs into their capture registers. No pin broke a slew or load limit, and every switching
port meets a buffer. Placement was legal with cells at most 12.4 um from a tap, routing had 0 rule
markers, opens and shorts on 38,091 signal nets, lvs found no missing wire, open or short, and drc
found no marker outside the 13 rules that stock blocks break (109,176 markers there). Power on the
workload was 7.24 mW, utilisation 84.5% (cores included), wire 508,978 um and 361,538 vias. The bench
gave ``bench_issue_permille`` 1000, coverage 99.5% of lines, and mutants 96.7%.

.. list-table:: Checks that failed on their own items
   :header-rows: 1

   * - Check
     - Items failing
     - Finding
     - Owner of the fix
   * - ir
     - drop/VSS
     - 8.63% (limit 2), 60.4 mV on the strip's lowest ground rail at (64.4, 0) um; VDD 3.2 mV
     - top floorplan: rows began on the die's south edge, where the rail got vias to the straps at a
       few places only; fixed in ``a8ad0ea`` (top-signoff-2)
   * - sdc
     - output_delay/func
     - 33 scan outputs have a func output delay that no port limit names
     - top constraints: bounded to one period like the scan inputs in ``bc434dd`` (top-signoff-2)
   * - gatesim
     - 22 of 22
     - every test stops at 1 ns on the core's assertion ``send_taken_is_send`` in ``u_core1``, on the
       synthesized and on the final netlist alike
     - core RTL or its assertions with the top's gate netlist; not the layout
   * - structure
     - unread_input
     - ``apb_pwdata[31:24]`` are unread and not listed under ``[[allow]]``
     - sign-off configuration or RTL
   * - crossings
     - 3
     - 665 crossings unlisted (``scan_in`` taken as asynchronous into the cores' scan inputs, the
       APB request held in ``u_apb_slave.held_*``, the cores' ``sts_word`` into ``u_row*.status_q``);
       the entries for ``pwrite_q``, ``paddr_q``, ``pwdata_q`` and for the resets match nothing
     - sign-off configuration (register names changed in the RTL)
   * - levels
     - fsc_core
     - the core's run on this GDS says PARTIAL, its whole run FAIL
     - core
   * - record
     - run
     - no row for the top in ``runs/signoff.csv``
     - a run with ``--record`` once the design checks pass

The pending rows of the top in ``signoff/pending`` need renewing: all but gatesim, structure,
crossings, levels and record describe a top that is not routed, and those left cover other causes.
