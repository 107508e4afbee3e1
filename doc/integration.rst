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
     - 1.0 GHz (A0 and B0), 1.1 GHz (C0)
     - 100 MHz
     - core clock of every core, the spine, the strip and the APB registers
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - APB side of the register handshake

The cluster is timed with 30 ps of setup and 8 ps of hold uncertainty on both
clocks, which must cover the jitter of the clocks that the SoC delivers. The
delay from the ``clk`` pin to the registers is given in the Liberty views of
``fsc_top``. No clock is divided or generated inside the cluster. ``pclk`` may
stop between APB accesses.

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
       lost. ``disp_ready`` and ``pload_ready`` are high at most at the first
       two rising edges of ``clk`` after ``rst_n`` falls, and at the third too
       in A0, B0, C0 and P0; a beat taken at any of them is lost. From then on
       they stay low until every core has left reset. APB accesses in the
       meantime complete with ``apb_pslverr`` and no effect.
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

A fragment is taken when ``disp_valid`` and ``disp_ready`` are both high. A
core cannot take a fragment while it has no free context or already runs a
thread of the same pixel. Fragments leave the south strip in arrival order, and
each core takes its own fragments in that order; the order between cores is
free. A fragment that its core cannot take waits in the spine stage of its
core's row and holds back later fragments for that row and the rows above;
``disp_ready`` falls once the stages and the strip's queue behind it are full.
Colors of one pixel leave in dispatch order, and colors of different pixels in
any order. The tile buffer may hold ``color_ready`` low for as long as it needs.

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

A load may run alongside a workload. Each program RAM write, one instruction
word of two beats, takes one issue slot of each selected core, and a beat is
passed on only when every selected core can take it, so a busy core slows the
load for the others in its mask. A fetch reads the program word as it stands in
that cycle, so words that resident threads may still fetch must not be
overwritten. A uniform read in the cycle of a write to the same register returns
the old value. The specification does not order a load against fragments
dispatched after it.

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

At the rated clocks an APB access has five wait states: ``apb_pready`` is high
in the sixth ``pclk`` cycle after the setup phase. Undefined addresses read zero
and ignore writes.

Scan
----

Scan is full. In scan shift, ``test_mode`` and ``scan_en`` are 1 and both
clocks run at 100 MHz. In functional mode both are 0. Chains 0 to 31 are on
``clk`` and chain 32 is on ``pclk``. Each ``clk`` chain holds one core chain
and a share of the spine's flops, and no chain crosses a clock domain. In C0
each ``clk`` chain ends on an output register of the strip's color entry,
beside the scan pins, so it is one flop longer than in A0 and B0.

Power
-----

The cluster has one supply, ``VDD`` and ``VSS``. Its top grid is on M6 and M7,
and its supply pins are the M7 straps, to which the SoC's grid connects from
above. The static IR drop inside the cluster is at most 3% of the supply on each
rail, counted from those pins, 1% inside each core and 2% in the top. The SoC's
own drop up to the pins is outside that share. The 48 SRAMs are assumed to
draw 74.4 mW together (specification, section Power and IR drop).

Power is measured by the sign-off in ``func`` at TT over the whole sustained
workload run, on the activity of the final netlist. In a core the SRAM part
(``macro_power_mw``) is the power of the six SRAM views on that activity plus
the assumed SRAM power, and the cells are the rest. At the top each core counts
as a macro with the power of its core report, so the top's cells are those of
the spine, the strip and the registers.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Total
     - SRAMs or cores
     - Cells
     - Run
   * - A0
     - ``fsc_core``
     - 54.14 mW
     - 39.85 mW
     - 14.30 mW
     - signoff-a0-1
   * - A0
     - ``fsc_top``
     - 440.48 mW
     - 433.13 mW
     - 7.34 mW
     - signoff-a0-1
   * - B0
     - ``fsc_core``
     - 54.18 mW
     - 39.85 mW
     - 14.33 mW
     - core-b0-6
   * - B0
     - ``fsc_top``
     - 440.35 mW
     - 433.43 mW
     - 6.91 mW
     - top-b0-3
   * - C0, 1.1 GHz
     - ``fsc_core``
     - 59.45 mW
     - 43.71 mW
     - 15.74 mW
     - core-c0-2
   * - C0, 1.1 GHz
     - ``fsc_top``
     - 483.11 mW
     - 475.62 mW
     - 7.49 mW
     - top-c0-2
   * - P0
     - ``fsc_core``
     - 37.47 mW
     - 24.50 mW
     - 12.97 mW
     - core-p0-2
   * - P0
     - ``fsc_top``
     - 306.76 mW
     - 299.76 mW
     - 7.00 mW
     - top-p0-1

The A0 layouts of signoff-a0-1 are those of core-signoff-5 and
top-signoff-5, and the A0 split is read from the working build's sign-off
reports of these layouts, whose totals are the same. The B0 and C0 splits are
read from the reports of the runs named. release-1 gave the same A0 and B0
totals, and release-2 the same C0 totals. B0's top
has A0's netlist, but its bench runs the workload for 6,253 ns instead of
4,973 ns, because the status check also clears bit 15 in each core, and its
own cells average 6.91 mW against A0's 7.34 mW. C0's SRAM part includes the
assumed SRAM power scaled with the clock (1.65, 2.75 and 0.88 mW). P0's
split is given under `Grade P0`_.

The SRAM part rests on the placeholder SRAM views, which charge 1.345 pJ on
each edge of every SRAM clock pin whether or not the SRAM reads or writes
(2.69 mW per pin at 1.0 GHz), and on the assumed SRAM power. It is an
estimate, and so are the totals. The cells' figures do not rest on the SRAM
views. The activity comes from a simulation without cell delays, so glitch
power is left out of every figure.

Hand-off views
--------------

Revisions A0 and B0 are both delivered. A0 is the design as its RTL was frozen.
B0 is A0's routed layout with two functional changes made by script: F2I rounds
to nearest even when the instruction's ``rnd`` bit is 1, and bit 15 of each
core's status word becomes the sticky ``fp16_overflow`` flag, read and cleared
through ``STATUS<n>``. The interface document (Revision B0) gives both at the
pins and registers. B0 keeps A0's ports, pins, SRAMs, outline, placement and
clock tree, so its abstracts equal A0's. Each core of B0 has 135 cells that
A0 lacks and lacks 2 of A0's (the tie cell and buffer of A0's constant
``sts_word[15]``); one of the new cells is a flop, which lengthens one of the
core's scan chains by one. The top of B0 is A0's top with the B0 core in each of
the eight places.

.. figure:: images/fsc_core_b0.png
   :width: 320px

   The routed B0 core of release-1, with the 135 cells that the ECO added marked
   in red. Most of them are placed together in the lower left, and the flag's pin
   buffer is at the top of the west edge.

Each level of each revision is handed over with the views below, built from the
repository by make.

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
     - parasitics of the top's own nets, one file for every corner
     - parasitics of one core, one file for every corner
   * - SDC
     - one stand-alone file for each of ``func`` and ``shift``, with the
       south-edge delays
     - one stand-alone file for each of ``func`` and ``shift``, with the
       half-period boundary budget

The SRAMs have typical timing only, so both levels use the typical SRAM model
at every corner, and their timing views are estimates for the paths through the
macros. A flat timing run reads the top's netlist and SPEF with the core's
netlist and SPEF for each of the eight instances.

``make handoff`` gathers the views in ``build/handoff/A0/<level>/`` and the
same folders of B0, C0, P0, D0 and D1, with a list of their checksums. Each set is
signed off by its own sign-off configuration: ``signoff/fsc_core.toml`` and
``signoff/fsc_top.toml`` for A0, ``signoff/fsc_core-b0.toml`` and
``signoff/fsc_top-b0.toml`` for B0. Release 1.0 is the commit ``1c47e4c``. Its
run release-1 built both sets from a clean checkout with ``make signoff
RELEASE=1`` and gave SIGNOFF PASS, with the release bars, for all four
configurations. ``build/handoff/SHA256SUMS`` lists the checksum of every file of
both sets, and the record of release-1 keeps that run's list.

Grade C0
--------

C0 is a faster grade of B0: the same function, ports, registers and cycle
behaviour at every pin, synthesized and laid out anew for ``clk`` at 0.909 ns
(1.1 GHz). It drops into the place of A0 or B0 unchanged. The die of each level,
every pin, its layer and its order are A0's, and the abstracts of both levels
are byte-identical to A0's. The core's SRAMs stand as in A0, the banks 0.048 um
lower (one M4 pitch), which the abstract does not show. ``pclk`` and both
clocks in ``shift`` stay at 10 ns.

The SoC's external delays at the south pins are those of A0 (350, 400, 450 and
500 ps, APB 4 ns), so the cluster's share of each path is 91 ps shorter. The
two pin readies, ``color_ready`` and ``texreq_ready``, still reach the strip in
the same cycle, and at 0.909 ns the top's worst end is ``color_ready`` into the
strip's fragment count, with +17.3 ps at the slow corner in top-c0-2. The
external delays are therefore hard limits in C0 too. Inside the cluster each
core link has 454.5 ps on either side of the core's edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core``
     - ``fsc_top``
   * - worst setup slack, slow corner
     - +33.3 ps
     - +17.3 ps
   * - worst hold slack, fast corner
     - +8.2 ps
     - +8.0 ps
   * - utilization, cells, taps and macros over the core
     - 48.23% (at most 50%)
     -
   * - static IR drop, worse rail
     - 0.88%
     - 1.12%
   * - power at TT on the workload at 1.1 GHz
     - 59.5 mW
     - 483.1 mW, nearly all in the eight cores
   * - signed off by
     - core-c0-2
     - top-c0-2

The power and drop figures rest on the SRAMs' typical-only views and on SRAM
power scaled with the clock (1.65, 2.75 and 0.88 mW), so they are estimates.
C0 is signed off by ``signoff/fsc_core-c0.toml`` and ``signoff/fsc_top-c0.toml``,
whose ``[frozen]`` tables hold ports, pins, pin order and outline to A0's final
layouts. Release 1.1 is the commit ``f3647ed``. Its run release-2 built the
hand-off sets of A0, B0 and C0 from a clean checkout with ``make signoff-c0
RELEASE=1``, found every A0 and B0 file byte-identical to release 1.0's, and gave
SIGNOFF PASS with the release bars for both C0 configurations, with the figures
above. Its record keeps the checksums of the C0 set.

Grade P0
--------

P0 is a low-power grade of B0 at 1.0 GHz: the same function, ports, registers
and cycle behaviour at every pin, synthesized and laid out anew with clock
gates on the SRAM clock pins, the link data registers and the execute units.
It drops into the place of A0 or B0 unchanged. The die of each level, every
pin, its layer and its order are A0's, and the ``[frozen]`` tables of
``signoff/fsc_core-p0.toml`` and ``signoff/fsc_top-p0.toml`` hold them to A0's
final layouts. The core's SRAMs stand as in C0, the banks 0.048 um (one M4
pitch) lower than A0's, which the core's abstract does not show: it is
byte-identical to A0's. Clocks, external
delays, the core's 500 ps on each side of its edge and the uncertainty are A0's.

Inside the core, the program-load, dispatch and texel-return valid inputs now
also drive the enables of the gates on their links' data registers, so these
three inputs reach a gate's enable latch before a register. Their paths are
timed against the gate's clock and are the core's worst setup paths at TT and
FF (``pload_valid``, +255 ps at TT in core-p0-2). The top's flat timing counts
them as links into clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core``
     - ``fsc_top``
   * - worst setup slack, slow corner
     - +49.1 ps
     - +10.9 ps
   * - worst hold slack, fast corner
     - +10.0 ps
     - +10.2 ps
   * - utilization, cells, taps and macros over the core
     - 48.17% (at most 50%)
     -
   * - static IR drop, worse rail
     - 0.62%
     - 0.71%
   * - power at TT on the workload
     - 37.5 mW (B0 54.2 mW)
     - 306.8 mW (B0 440.35 mW), 7.0 mW in its own cells
   * - signed off by
     - core-p0-2
     - top-p0-1

The core's power splits as follows, with B0's beside it (core-b0-6 and
core-p0-2, TT, the whole workload):

.. list-table::
   :header-rows: 1

   * - Part
     - B0
     - P0
     - Basis
   * - SRAM views
     - 30.55 mW
     - 15.20 mW
     - placeholder views: 1.345 pJ on each edge of each SRAM clock pin
   * - assumed SRAM power
     - 9.30 mW
     - 9.30 mW
     - the specification's 1.5, 2.5 and 0.8 mW per SRAM, a constant
   * - cells
     - 14.33 mW
     - 12.97 mW
     - the kit's TT Liberty on the gate-level workload run
   * - total
     - 54.18 mW
     - 37.47 mW
     -

The SRAM part, and so the total, is an estimate that rests on the placeholder
views. The cells' figure does not. The project's own figures (``make
power-figures-b0``, ``make power-figures-p0``, p0-checks-1) show where the
saving comes from:

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - P0
   * - SRAM clock duty on the workload: bank reads, bank writes
     - 100%, 100%
     - 53 to 57%, 39 to 42%
   * - SRAM clock duty: uniform SRAM (both pins), program SRAM
     - 100%, 100%
     - 27%, 83%
   * - flops behind a clock gate
     - 4,174 of 7,100 (58.8%)
     - 6,143 of 7,107 (86.4%)
   * - mean clock duty of all flops on the workload
     - 53.8%
     - 46.1%
   * - core idle after reset, clock running, no fragment (TT)
     - 45.9 mW (cells 6.2 mW)
     - 12.9 mW (cells 2.8 mW)

A core held in reset stops its SRAM clocks in P0 once the gate enables'
registers have reset, because the SRAM gates have no reset term. The register
gates open during reset, as A0's do.

The top's worst end is ``color_ready`` into the strip's fragment count, as in
A0 and C0, with +10.9 ps at the slow corner in top-p0-1. P0 is signed off by
``signoff/fsc_core-p0.toml`` and ``signoff/fsc_top-p0.toml``, whose power goals
are those of the specification: the core at most 45.8 mW and its cells at most
13.0 mW, the top at most 374 mW.

Revisions D0 and D1
-------------------

D0 is the production base: P0's function, ports, registers and cycle behaviour
at every pin, laid out anew at 1.0 GHz with spare cells and a metal-programmable
revision field. D1 is D0 changed by metal alone. Both drop into the place of
A0, B0 or P0 unchanged: every pin, its layer and its order and the die of each
level are A0's, and the ``[frozen]`` tables of the D0 configurations hold them
to A0's final layouts. Clocks, external delays, the core's 500 ps on each side
of its edge and the uncertainty are A0's.

What D0 adds to P0 has no effect at the pins in legal use, except that
``disp_ready`` and ``pload_ready`` are low from the third ``clk`` edge after
``rst_n`` falls (Resets). The finite-clip bit of the F2I and the return buffer's
registered overrun pulse are kept registers with no load, and the revision field
reads 0x00 in ``ID[15:8]``. A return beyond the credits finds the buffer full
and is dropped, where P0 would overwrite the oldest entry, and legal traffic is
unchanged. The strip's ready select forms the fragment count's and the color
entry's next states from registers, so ``color_ready`` only selects between
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core`` D0
     - ``fsc_top`` D0
     - ``fsc_core`` D1
     - ``fsc_top`` D1
   * - worst setup slack, slow corner
     - +26.1 ps
     - +25.8 ps
     - +26.8 ps
     - +26.0 ps
   * - worst hold slack, fast corner
     - +7.3 ps
     - +6.5 ps
     - +7.2 ps
     - +6.5 ps
   * - ``color_ready`` into the strip, slow corner
     -
     - +86.9 ps
     -
     - +87.5 ps
   * - utilization, cells, taps and macros over the core
     - 48.76% (at most 50%)
     -
     - 48.76%
     -
   * - static IR drop, worse rail
     - 0.54%
     - 0.71%
     - 0.54%
     - 0.71%
   * - power at TT on the workload
     - 37.45 mW, cells 12.947 mW
     - 306.40 mW, own cells 6.80 mW
     - 37.45 mW, cells 12.949 mW
     - 306.42 mW, own cells 6.80 mW
   * - signed off by
     - core-d0-3
     - top-d0-4
     - core-d1-2
     - top-d1-2

Spare cells
~~~~~~~~~~~

Each island holds two NAND2, two NOR2 and two inverters, an AOI22, an OAI22,
an XOR2, a BUFx2 and a scan flop at x1, with a tie-high and a tie-low cell that
tie the other cells' inputs. The gates' outputs are open. The flop is clocked
from a free-running leaf buffer near its island, has D tied low and is a link
of a scan chain, so a change that uses it keeps the chains whole and needs no
clock wire. ``make d0-figures`` writes the inventory of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core``
     - ``fsc_top``
   * - islands, cells
     - 38, 494: a 6 by 6 grid over the rows, 28 of its points placed, and ten
       more where the rows were farthest from an island
     - 15, 195: two beside each row of cores in the spine, seven along the
       strip
   * - farthest register from an island's centre
     - 15.7 um
     - 78.1 um (an APB request field register)
   * - farthest register from a free spare of one kind, Manhattan
     - 21.7 to 24.0 um
     - 103.2 to 108.1 um in D0
   * - used by D1
     - one ``nand2``, one ``inv`` (island 08)
     - one ``dff``, one ``oai22``, one ``nor2``, one ``inv`` and one ``buf``
       (island 01), one ``inv`` (island 03)

The figures are those of ``make d0-figures`` and ``make d1-figures`` on the
routed cores of d0-flow-1 and d1-flow-1 and the routed tops of d0-flow-2 and
d1-flow-2. A spare of each kind lies within
about 24 um of every core register, and the islands' flops each add a clock
sink, some 2.7 uW an island with its clock buffer.

A later metal change takes the nearest free cells of the kinds it needs, joins
them by wires and vias, cuts their inputs from the island's tie net, and uses
spare buffers and inverters for any setup or hold fix. The kept hooks for such
a change are the finite-clip bit in the core, and at the top the registered
overrun pulse, the buffered clear of ``CLUSTER[3]``, the buffered reset and the
tie cell that ``CLUSTER[3]`` reads in D0, all beside the register map.

.. figure:: images/fsc_core_d0.png
   :width: 320px

   The routed D0 core of d0-flow-1, round 5. The spare islands stand in the
   rows between and beside the SRAMs, too small to show at this scale; the
   spare inventory gives their places.

Revision field
~~~~~~~~~~~~~~

``ID[15:8]`` reads eight revision cells in the spine beside the register map,
each a tie-high and a tie-low cell whose bit net is joined to one of the two.
D0 reads 0x00 and D1 0x01. The spare inventory reads the byte from the routed
DEF of each revision.

What D1 changes
~~~~~~~~~~~~~~~

D1 has three changes, given in the interface document (Revision D1): status
bit 15 is also set by an F2I that clips a finite input, ``CLUSTER[3]`` is the
sticky return overrun, and ``ID[15:8]`` reads 0x01. D1 adds, removes, moves or
resizes no cell, fill and decap cells included, and the scan chains keep their
order and length.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells used
     - Nets changed
     - Layers that differ from D0's GDS
   * - ``fsc_core``
     - a NAND2 and an inverter of island 08, 10 um from the flag's flop
     - 5 (141.6 um)
     - M2 to M5, V1 to V4
   * - ``fsc_top``
     - a scan flop, an OAI22, a NOR2, an inverter and a buffer of island 01,
       25 to 28 um from the overrun register, an inverter of island 03 beside
       the ``CLUSTER[3]`` read term, and revision cell 0
     - 13 (585.2 um)
     - M2 to M7, V1 to V6, the core's included

M1 differs only in the via cells' enclosures, with no area in the flattened
comparison. The base layers and every placement equal D0's at both levels
(``make d1-figures``, d1-flow-1 for the core, d1-flow-2 for the top). In the
core the detailed router also moved 118 other nets near the island, at the top
2, with their pins unchanged. The register map's read term for ``CLUSTER[3]``
stands 121 um from the overrun register, so the sticky bit's state crosses
that distance from a spare buffer to a spare inverter beside the read term.
The revision bit's net was routed again whole, over M1 to M5, so a change of
the revision alone would touch more layers than the one the specification
intends.

The D1 core keeps the master name ``fsc_core``, its abstract and its pins. The
top's frozen check sees each core as one cell, so the core's claim rests on its
own base-layer check and on the GDS comparison above.

D0 is signed off by ``signoff/fsc_core-d0.toml`` and ``signoff/fsc_top-d0.toml``,
D1 by ``signoff/fsc_core-d1.toml`` and ``signoff/fsc_top-d1.toml``, whose
``[frozen]`` tables hold D1 to D0's routed layouts, base layers included. The
power goals are P0's, and the SRAM part of the power is an estimate that rests
on the placeholder views, as for P0.

The top's flat timing meets setup and hold at both corners, but the skew between
a spine stage and a core's port registers reaches 40.0 ps at the slow corner,
over the project's limit of 30 ps at all eight cores (d0-checks-2, on the top of
d0-flow-2). The spine stages are clocked 20.7 to 28.5 ps after the cores' port
registers there, and the D0 core's own port registers spread by 26.4 ps
(d0-flow-1). The flat run meets setup and hold with that skew (+4.6 ps of setup
and +19.8 ps of hold at the slow corner, +8.1 ps of hold at the fast one), and
an SoC that times the cluster flat sees the same. The item stays open.

D1's flat run misses setup by 8.5 ps at the slow corner on six paths inside
the cores, from ``u_send.read_thread_q`` to bank 3's read address, where D0 has
+4.6 ps. The core's metal change joins the clip register to the flag 56 um away,
and the router moved 118 other nets near the new wire, this path's among them
(d1-flow-1). The core's own sign-off, which times the core alone from its
clock pin, passes with +26.8 ps. This item also stays open.

Hand-off constraints
--------------------

The project's own constraints, ``constraints/fsc_core.sdc`` and
``constraints/fsc_top.sdc``, take their mode from the variable
``SIGNOFF_MODE`` and derive the port delays from the layout's clock tree
through a procedure that the sign-off provides, so another timer cannot read them. Each level
is therefore handed over with one stand-alone file for each mode,
``<level>_func.sdc`` and ``<level>_shift.sdc``, which ``make core-sdc`` and
``make top-sdc`` write from the routed database. The project's file is read in
that mode behind the built tree, with the slow, typical and fast libraries
loaded, and written back as plain SDC.

.. list-table::
   :header-rows: 1

   * - Constraints
     - ``fsc_core``
     - ``fsc_top``
   * - clocks
     - ``clk``, propagated, with setup and hold uncertainty
     - ``clk`` and ``pclk``, propagated, with setup and hold uncertainty
   * - case analysis
     - ``test_mode`` and ``scan_en`` at 0 in ``func`` and 1 in ``shift``
     - the same
   * - port environment
     - a load on every output, and ``BUFx4_ASAP7_75t_R`` driving every input,
       the clock included
     - the same
   * - derates
     - early and late on the whole design, and twice that on the SRAMs
     - early and late on the whole design
   * - port delays
     - the half-period budget of every link port, minimum and maximum
     - the south-edge budgets, on ``clk`` or ``pclk``
   * - exceptions
     - none
     - delay bounds without clock latency and without hold checks on the
       crossings and on ``rst_n`` and ``presetn``; in ``func`` a bound of one
       ``clk`` period on every scan port

The values are those of the specification, section Timing budgets. Times are in
picoseconds and capacitances in femtofarads, the units of the kit's Liberty, and
the files set no units. Driving cells and derated cells are named without their
library, so that the Liberty of any corner takes them.

Every port delay names a register's clock pin with ``-reference_pin``, so it
counts from the clock's arrival at that register and not at the clock port. The
register is the one nearest the mean arrival of its clock over the three
corners, on the router's own parasitics of the routed layout. In the A0 layout
(handoff-sdc-1) these are:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference pin
   * - ``fsc_core``
     - ``clk``
     - ``u_scheduler.recent2_q[1][2]$_SDFFE_PP0P_/CLK``
   * - ``fsc_top``
     - ``clk``
     - ``u_registers.clear_mask[7]$_DFF_P_/CLK``
   * - ``fsc_top``
     - ``pclk``
     - ``u_apb_slave.pready$_DFF_P_/CLK``

Read the netlist, the Liberty of the corner (with the SRAMs' Liberty, or the
core's view of the same corner for the top), the constraints and then the SPEF.
A load that is set after the parasitics have been read is timed wrongly until
they are read again.

Checking the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SPEF of each level, written by ``make core-spef`` and
``make top-spef``, is extracted from the routed DEF in OpenROAD with the
platform's extraction rules and via resistances, as the sign-off extracts its
parasitics.

``make handoff-sdc`` reads each stand-alone file into a fresh OpenSTA session
on the level's hand-off netlist and SPEF at SS, TT and FF, and compares the
worst setup and hold slack with those of the level's sign-off run. The session
reads the Liberty that the sign-off timed with, which is the kit's with the
sign-off run's own copies of the sequential libraries in their place, taken from
that run's folder. The check fails on a figure more than 5 ps from the
sign-off's, on a figure missing on either side, on a constraint that does not
read cleanly, on a session that breaks and on a missing Liberty copy. The
sign-off takes the register nearest the mean arrival at each corner as the port
delays' reference, and a stand-alone file names one for all three. The 5 ps
cover that choice in every revision but D0 and D1, whose top's ``shift`` setup
at SS on ``rst_n`` reads 6.27 and 5.76 ps above the sign-off's (d0-checks-2
against top-d0-4, d1-checks-2 against top-d1-2). D0's file names
``u_row0.status_q[98]``, whose clock arrives at SS 6.2 ps before that of the
register the sign-off takes there. The other 23 figures of each lie within
5 ps. ``make handoff-sdc-bad`` runs the check on a small case whose ``func``
period is 10 ps short, which must fail on its three ``func`` setup figures and
on nothing else.

In handoff-sdc-1 the hand-off SPEF of each level equals the sign-off's
parasitics below its header, and all 24 figures lie within 3.8 ps of the
sign-off's. The largest difference is the top's setup at SS, where the sign-off
takes another reference register.

The kit's Liberty puts a ``when`` condition on the clock gate's falling clock
arc, which the sign-off's copies leave out. A timer that reads the kit's files
unchanged therefore reports more ``shift`` hold slack in the core than the
sign-off found, 39.3 ps against 23.8 ps at SS in handoff-sdc-1 (15.5 ps more).
The sign-off's figures stand.

Worst paths
~~~~~~~~~~~

The table gives the worst setup and the worst hold path of each level and
revision in the sign-off of release-1, taken over ``func`` and ``shift`` and
the three corners. Where both modes give the same path and slack, both are
named. B0 keeps A0's worst paths, and only the core's hold slack moves, by
0.1 ps. The C0 rows come from core-c0-2 and top-c0-2 at 0.909 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Start point
     - End point
     - Mode
     - Corner
     - Slack
     - Limited by
   * - ``fsc_core`` A0
     - setup
     - ``u_lane2.u_mad.row_second_q1[0]$_DFF_P_``
     - ``u_lane2.u_mad.magnitude_q2[24]$_DFF_P_``
     - ``func``
     - SS
     - +56.1 ps
     - Stage 2 of a lane's multiply-add, the carry-propagate addition of the
       two product rows and the aligned addend.
   * - ``fsc_core`` A0
     - hold
     - ``u_send.g_record[9].value_q[0]$_DFF_P_``
     - ``u_send.g_record[5].value_q[7]$_DFF_P_``
     - ``func``, ``shift``
     - FF
     - +8.8 ps
     - A scan hop from one send record to the next with no logic between.
       Each record has its own clock gate, and the capture clock reaches its
       register 24 ps after the launch clock.
   * - ``fsc_top`` A0
     - setup
     - ``color_ready`` (input port)
     - ``u_strip.in_flight_q[5]$_DFF_P_``
     - ``func``
     - SS
     - +28.6 ps
     - The external delay of ``color_ready`` is 500 ps, and its pin buffer
       and the decrement of the strip's fragment count take the rest of the
       cycle.
   * - ``fsc_top`` A0
     - hold
     - ``apb_pwdata[12]`` (input port)
     - ``u_apb_slave.pwdata_q[12]$_DFF_P_``
     - ``func``, ``shift``
     - FF
     - +8.2 ps
     - The write data is captured at the pin behind one input buffer, on a
       ``pclk`` leaf 22 ps later than the reference register's.
   * - ``fsc_core`` B0
     - setup
     - ``u_lane2.u_mad.row_second_q1[0]$_DFF_P_``
     - ``u_lane2.u_mad.magnitude_q2[24]$_DFF_P_``
     - ``func``
     - SS
     - +56.1 ps
     - As in A0.
   * - ``fsc_core`` B0
     - hold
     - ``u_send.g_record[9].value_q[0]$_DFF_P_``
     - ``u_send.g_record[5].value_q[7]$_DFF_P_``
     - ``func``, ``shift``
     - FF
     - +8.7 ps
     - As in A0.
   * - ``fsc_top`` B0
     - setup
     - ``color_ready`` (input port)
     - ``u_strip.in_flight_q[5]$_DFF_P_``
     - ``func``
     - SS
     - +28.6 ps
     - As in A0.
   * - ``fsc_top`` B0
     - hold
     - ``apb_pwdata[12]`` (input port)
     - ``u_apb_slave.pwdata_q[12]$_DFF_P_``
     - ``func``, ``shift``
     - FF
     - +8.2 ps
     - As in A0.
   * - ``fsc_core`` C0
     - setup
     - ``u_operand.execute_b_q[59]$_DFF_P_``
     - ``u_lane3.u_mad.addend_q1[12]$_DFF_P_``
     - ``func``
     - SS
     - +33.3 ps
     - An operand from the collector to the addend register of a lane's
       multiply-add.
   * - ``fsc_core`` C0
     - hold
     - ``u_program_load.lower_q[61]$_DFF_P_``
     - ``u_pload_buffer.entry0_q[35]$_DFF_P_`` (scan input)
     - ``func``, ``shift``
     - FF
     - +8.2 ps
     - A scan hop with no logic between the two registers.
   * - ``fsc_top`` C0
     - setup
     - ``color_ready`` (input port)
     - ``u_strip.in_flight_q[9]$_DFF_P_``
     - ``func``
     - SS
     - +17.3 ps
     - The 500 ps external delay of ``color_ready``, its pin buffer and the
       subtraction of a taken color from the strip's fragment count.
   * - ``fsc_top`` C0
     - hold
     - ``u_row0.status_q[79]$_DFF_P_``
     - ``u_row2.u_color.g_core[0].u_receiver.u_fifo.count[1]$_DFF_P_`` (scan
       input)
     - ``func``, ``shift``
     - FF
     - +8.0 ps
     - A scan hop between the spine stages of rows 0 and 2. The flow's hold
       repair works to a margin of 8 ps.

Known limits
------------

The top testbench generates ``pclk`` at a fixed phase to ``clk``, so the APB
crossing is simulated at one phase only. In A0, B0 and P0 ``pclk`` is ten
``clk`` periods and its first edge is at 3.3 ns, so each of its edges comes
0.3 ns after a falling ``clk`` edge. In C0 it is eleven ``clk`` periods, and
each of its edges follows a ``clk`` edge by 0.3 of a ``clk`` period. The bench
is locked as released, and other phases of the crossing are not simulated.
