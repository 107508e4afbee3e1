Integration notes
=================

Chiffchaff-FSC is delivered as one hard block, ``fsc_top``, of about 290 um by
540 um (first estimate). It contains the eight hardened shader cores beside a
north-south spine and uses metal up to M7. Its wide interfaces enter the south
edge, because its other edges abut the display controller and the CPUs. Ports,
words and registers are specified in *Interfaces and registers*, and timing,
floorplan and power in the *Chiffchaff-FSC specification*.

South edge
----------

The ports are pinned west to east in the order below, and every bus has bit 0
at its west end, so that it meets the facing neighbor's pins in bit order. The
``clk`` pin is the exception. It is at the middle of the south edge, where the
clock tree starts.

.. list-table::
   :header-rows: 1

   * - Order
     - Interface
     - Ports
     - Pins
   * - 1
     - texture return in
     - ``texret_valid``, ``texret_data[71:0]``, ``texret_credit``
     - 74
   * - 2
     - texture request out
     - ``texreq_valid``, ``texreq_ready``, ``texreq_data[79:0]``
     - 82
   * - 3
     - dispatch in
     - ``disp_valid``, ``disp_ready``, ``disp_data[127:0]``
     - 130
   * - 4
     - program load in
     - ``pload_valid``, ``pload_ready``, ``pload_data[63:0]``
     - 66
   * - 5
     - color out to the tile buffer
     - ``color_valid``, ``color_ready``, ``color_data[95:0]``
     - 98
   * - 6
     - APB3 slave
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - 81
   * - 7
     - resets and APB clock
     - ``rst_n``, ``pclk``, ``presetn``
     - 3
   * - 8
     - scan
     - ``scan_en``, ``test_mode``, ``scan_in[32:0]``, ``scan_out[32:0]``
     - 68

Every output comes from a register, and every input is captured in a register
at its pin except ``color_ready`` and ``texreq_ready``. These two reach the load
enables of their output registers, and ``color_ready`` also the south strip's
fragment count, in the same cycle, so their external delays of 500 ps and
350 ps are hard limits with no slack behind them at the top's worst end
(+28.6 ps at the slow corner in top-signoff-5). The external delays, drivers and
loads that the cluster is closed against are given in the specification,
section Timing budgets. The SoC must meet them at the pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core clock of every core, the spine, the strip and the APB registers
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - APB side of the register handshake

The cluster is timed with 30 ps of setup and 8 ps of hold uncertainty on both
clocks, which must cover the jitter of the clocks that the SoC delivers. The
delay from the ``clk`` pin to the registers is given in the Liberty views of
``fsc_top``. No clock is divided or generated inside the cluster.

Resets
------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are active low and
may be asserted at any time. Each is sampled by a two-flop synchronizer in its
own domain and then acts as a synchronous reset, so the clock of that domain
must run while its reset is asserted. ``rst_n`` must stay low for at least 8
``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the SoC sees
   * - ``rst_n``
     - Everything in the ``clk`` domain is reset, except the ``clk`` end of the
       APB handshake. Fragments, colors, requests and returns in flight are
       lost. ``disp_ready`` and ``pload_ready`` stay low until every core has
       left reset. APB accesses in the meantime complete with
       ``apb_pslverr`` and no effect.
   * - ``presetn``
     - The APB side returns to idle. An access that the ``clk`` domain has
       already seen completes there, and its response is dropped. Nothing else
       is affected.

The texture unit must take the same ``rst_n`` as the cluster, because both ends
of the credit count are cleared by it. While ``test_mode`` is 1 the
synchronized resets are held released, so the scan chains control every
register.

Texture unit
------------

Requests leave on ``texreq`` with an 8-bit tag in bits ``[7:0]``. The return
for a request must carry the same tag in ``texret_data[7:0]``, and returns may
come in any order.

The cluster's return buffer has 16 entries, and returns are sent on credit:

#. While ``rst_n`` is asserted, the texture unit clears its credit count. A
   return sent then is dropped.
#. The texture unit must count pulses from the tenth rising edge of ``clk``
   after ``rst_n`` rises, counting the first edge after the rise as the first,
   however its own reset synchronizer is built.
#. After reset the cluster sends 16 pulses on ``texret_credit``, one per
   cycle. The first is sampled at the twelfth or thirteenth edge.
#. Every return uses one credit, and the texture unit sends a return only
   while it holds one.
#. Each later pulse gives back one credit, when the cluster frees an entry.

``texret`` has no ready signal, so the credit count is its only flow
control.

Dispatch and colors
-------------------

A fragment is taken when ``disp_valid`` and ``disp_ready`` are both high.
Fragments are served in arrival order. A fragment whose core has no free
context, or already runs a thread of the same pixel, holds ``disp_ready`` low
and so holds back every later fragment. Colors of one pixel leave in dispatch
order, and colors of different pixels in any order. The tile buffer may hold
``color_ready`` low for as long as it needs.

Program load
------------

Programs and uniforms are written over ``pload`` in loads of one header beat and
its data beats. The header selects the cores by mask, the first address, the
count and the target RAM (*Interfaces and registers*, section Program load).

#. Send the header.
#. For the program RAM, send two beats for each instruction, bits ``[63:0]``
   first. For the uniform RAM, send one beat for each register.

Addresses increment and wrap. A header with an empty mask is consumed with its
data beats and writes nothing.

A load may run alongside a workload. Each program RAM write takes one issue
slot of every selected core, and a beat is passed on only when every selected
core can take it, so a busy core slows the load for the others in its mask. A
fetch reads the program word as it stands in that cycle, so words that resident
threads may still fetch must not be overwritten. A uniform read in the cycle of
a write to the same register returns the old value. The specification does not
order a load against fragments dispatched after it.

Registers while the cluster is busy
-----------------------------------

``WINDOW`` (register window size) and ``STEER`` (steering table) may be written
only while ``CLUSTER.busy`` is low. ``busy`` is high from the cycle a fragment
is taken at the ``disp`` pins until its color has been taken at the ``color``
pins, so it covers threads that sleep on a texture and colors held back by
``color_ready``. It falls eight cycles after the last color has left. A write
while ``busy`` is high has no effect and sets ``CLUSTER[1]`` (config write
dropped). To change either register:

#. Stop dispatch by holding ``disp_valid`` low.
#. Read ``CLUSTER`` until ``busy`` is 0.
#. Write ``WINDOW``, ``STEER`` or both.
#. Read ``CLUSTER[1]``. If it is set, clear it by writing 1 and repeat from
   step 2.
#. Resume dispatch.

After reset the window is 16 registers, which runs all 32 threads, and the
steering table is the identity. A core that no steering entry names receives no
fragments. Status words are cleared by writing one to their bits at any time.

An APB access ends with ``apb_pready`` about five ``pclk`` cycles after its
setup phase. Undefined addresses read zero and ignore writes.

Scan
----

Scan is full. In scan shift, ``test_mode`` and ``scan_en`` are 1 and both
clocks run at 100 MHz. In functional mode both are 0. Chains 0 to 31 are on
``clk`` and chain 32 is on ``pclk``. Each ``clk`` chain holds one core chain
and a share of the spine's flops, and no chain crosses a clock domain.

Power
-----

The cluster has one supply, ``VDD`` and ``VSS``. Its top grid is on M6 and M7,
and its supply pins are the M7 straps, to which the SoC's grid connects from
above. The static IR drop inside the cluster is at most 3% of the supply on each
rail, counted from those pins, 1% inside each core and 2% in the top. The SoC's
own drop up to the pins is outside that share. The 48 SRAMs are assumed to
draw 74.4 mW together (specification, section Power and IR drop). The power of
the cells follows from the sustained workload run and has not been measured
yet.

Hand-off views
--------------

Revisions A0 and B0 are both delivered. B0 keeps A0's pins, SRAMs and clock
tree, so its abstract and floorplan are the same, and its logic differs in the
F2I rounding and the ``fp16_overflow`` status bit. Each level is handed over
with the views below, built from the repository by make.

.. list-table::
   :header-rows: 1

   * - View
     - ``fsc_top``
     - ``fsc_core``
   * - GDS
     - the whole cluster, the cores and SRAM layouts merged in
     - one core, placed eight times in the top
   * - LEF
     - abstract with the pins on the south edge, blocking M1 to M7
     - abstract with the pins on M4 on the spine-facing edge, blocking M1 to
       M5
   * - Liberty
     - timing model at the slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
       25 C) and fast (FF, 0.77 V, 0 C) corners
     - the same three corners
   * - netlist
     - Verilog of the top's own cells, with the cores as instances
     - Verilog of one core, with the SRAMs as instances
   * - SPEF
     - parasitics of the top's own nets, at the slow and fast corners
     - parasitics of one core, at the slow and fast corners
   * - SDC
     - ``func`` and ``shift``, with the south-edge delays
     - ``func`` and ``shift``, with the half-period boundary budget

The SRAMs have typical timing only, so both levels use the typical SRAM model
at every corner, and their timing views are estimates for the paths through the
macros. A flat timing run reads the top's netlist and SPEF with the core's
netlist and SPEF for each of the eight instances.

No view has been built yet.
