Chiffchaff-FSC specification
============================

Chiffchaff-FSC is the fragment shader cluster of an automotive display GPU and
the only shader array of its SoC. Eight shader cores stand in two columns beside
a north-south spine. Each core barrel-issues 32 fragment threads and pairs every
FP16 vec4 operation with a scalar operation. The cluster is built in ASAP7 and
runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Ports, instruction word
and registers are given in the interface document.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Copies
     - Signal layers
   * - ``fsc_core``
     - one shader core with its six SRAMs, hardened
     - 8, ``u_core0`` to ``u_core7``
     - M1 to M5
   * - ``fsc_top``
     - south strip, spine, APB registers, the eight cores as hard blocks
     - 1
     - M1 to M7

The A0 RTL of both levels is frozen at commit ``f2dbf94``, after both levels
had reached GDS and a whole sign-off run (core-signoff-4 and top-signoff-3).
Since then an RTL change needs a reason from a report, a review or a failing
test, given with the change, and CI holds the benches of both levels to 90% of
lines and branches.

Core
----

Threads and banks
~~~~~~~~~~~~~~~~~

A core holds ``THREADS`` thread contexts (32; the design allows 24 to 40 in steps
of four). Thread t lives in bank ``t mod 4`` as local context ``t div 4``, the
interleaved mapping of *A Study on Multicomputer Systems for 3D Image Generation*,
section 4.2. Each bank is a 128 x 64 register file with one read and one write
port, and each 64-bit word holds one vec4 register of four FP16 components (x in
bits 15:0).

The register window W is ``4 * WINDOW`` registers (64 for 0). Each bank runs
``C = min(THREADS/4, floor(128/W))`` contexts, and local context l holds its
registers at bank addresses ``l*W`` to ``l*W + W - 1``. Fewer threads with more
registers therefore share the same 512 registers. Contexts at or above C are
never given a fragment. After reset W is 16, so all 32 threads run.

Issue slots
~~~~~~~~~~~

Cycle n is an issue slot of bank ``n mod 4``. In its slot the scheduler picks one
ready thread of that bank, round robin, and sends its program address to the
program RAM. The ready vector and the program counters come from registers, so
the pick and the address fit in one cycle. The round robin takes the ready
thread of the lowest context above the bank's last pick, or else the ready
thread of the lowest context. After reset it starts from context 0.

.. list-table:: Pipeline, counted from the pick
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - PICK
     - round-robin pick among the slot bank's ready threads, program address out
   * - 1
     - FETCH
     - program RAM read
   * - 2
     - DECODE
     - decode, window check, bank addresses ``l*W + reg``
   * - 3
     - READ0
     - source 0 read from the slot bank; the one uniform operand read
   * - 4
     - READ1
     - source 1 read
   * - 5
     - READ2
     - source 2 read
   * - 6
     - SWIZZLE
     - modifiers, swizzle crossbar, scalar operand selects
   * - 7 to 10
     - EXECUTE
     - four vector lanes and the scalar unit, every operation four cycles
   * - 11
     - WRITE
     - vector result with its mask
   * - 12
     - WRITE
     - scalar result to one component, by the bank's write mask

Pick to last register write is 13 cycles, within the limit of 14.

A bank is read in cycles 3 to 5 of its slot and is free in the fourth, so reads
of consecutive slots of one bank never meet. Vector results of bank b are
written in cycles ``≡ b+3 (mod 4)`` and scalar results in cycles ``≡ b``, so
texture returns and fragments take the cycles ``≡ b+1`` and ``≡ b+2``, returns
first.

There is no forwarding. A thread picked in cycle n may be picked again in its
bank's third slot after that, cycle n+12, whose first read (n+15) follows its
last write (n+12). Three ready threads in a bank are enough for one issue a
cycle, and four leave margin for program loads.

Sends
~~~~~

A TEX or EMIT instruction issues like any other and also marks its thread for a
send once the instruction's own writes are done. Sends read register
``src0.reg`` in the bank's free read cycle (``≡ b+2``), from cycle n+14 on, and
the word goes to the texture request register or the color register of the core
as soon as that register and, for TEX, a request slot are free. Sends of one
bank are served round robin in the same way, among the threads whose register
is free, and after reset from context 0. A thread that is waiting to send, or
sleeping on a texture request, is not picked.

A texture request carries a 5-bit request slot. Each core has 32 slots and a
table from slot to thread, with the destination register. The return is written
to ``tdst`` in a free write cycle of the thread's bank, and the thread is ready
again in the following cycle.

An EMIT send carries the color, the fragment's pixel and the target. The
thread's context is free in the cycle after the color is taken by the color
register.

Fragments
~~~~~~~~~

A fragment waits in the core's input buffer until some context below C is free
and no resident thread has the same pixel. It then goes to the lowest-numbered
free thread, r0 is written with ``attr0`` and components x and y of r1 with
``attr1``, in free write cycles of that bank, and the thread becomes ready with
its program counter at ``pc``. The other registers of the window keep whatever
an earlier thread left there.

Program RAM port
~~~~~~~~~~~~~~~~

Program load and fetch share the single port of the program RAM. A load write is
decided in the cycle before it and cancels that cycle's pick. The slot becomes a
bubble, the thread stays ready and the round-robin pointer holds. Every issued
instruction therefore keeps its write cycles 11 and 12. Uniform loads use the
uniform RAM's own write port and cost no slot.

Status
~~~~~~

``sts_issue`` pulses once for each issued instruction, two cycles after the
pick. The status word is described in the interface document.

Arithmetic
----------

Every FP16 value is IEEE 754 binary16. All arithmetic operations (MAD, MUL, ADD,
MIN, MAX, the compares, the condition of SEL, and the scalar MAD, F2I, RCP, RSQ,
EX2 and LG2) read a subnormal input as zero of the same sign. MOV and the values
passed by SEL are not changed.

Results of MAD, MUL, ADD and the scalar MAD are computed exactly and rounded once
to 11 significant bits, nearest even, with an unbounded exponent. A rounded
magnitude of 2^16 or more becomes infinity, and a nonzero rounded magnitude
below 2^-14 becomes zero of the result's sign. An exact zero sum is +0, except
that the sum of two −0 is −0. Every NaN result is 0x7E00. Infinity times zero
gives NaN, and so does the sum of opposite infinities.

An FP16 overflow is a result that becomes infinity by this rule, or an EX2 of a
finite input of 16 or more, while no operand that the operation uses is
infinite or NaN (the third source of MUL and ADD is not one). Infinities that
come from an infinite operand, or from RCP, RSQ or LG2 of a zero, are not
overflows. A0 records each overflow beside its result for revision B0.

MIN and MAX treat −0 as below +0, and return the other operand when one is NaN
(0x7E00 when both are). The compares are false for a NaN operand, except SNE,
which is true, and −0 equals +0.

F2I truncates toward zero and saturates to −32768 and 32767; NaN gives 0. It
also forms the guard bit (weight 1/2), round bit (weight 1/4) and sticky bit (OR
of the lower bits) of the magnitude, and registers them with the ``rnd`` bit of
the instruction at its final stage. In A0 they go no further. I2F rounds to
nearest even.

RCP, RSQ, EX2 and LG2 interpolate linearly between entries of a fixed table of 33
values, held in logic. For an input with 10-bit fraction m, ``i = m >> 5`` and
``f = m & 31``, and::

    y = T[i] + (((T[i+1] - T[i]) * f) >> 5)

where ``>>`` rounds toward minus infinity. Results are normalized as follows,
with E the unbiased exponent of the input, and every result with an exponent
below −14 becomes zero of its sign, and above 15 infinity.

.. list-table::
   :header-rows: 1

   * - Operation
     - Table, k = 0 to 32
     - Result
   * - RCP
     - ``T[k] = round(8192 / (1 + k/32))``
     - m = 0: exactly ±2^-E. Otherwise sign of a, exponent −E−1, fraction ``(y − 4096) >> 2``
   * - RSQ
     - ``T0[k] = round(8192 / sqrt(1 + k/32))`` for even E, ``T1[k] = round(8192 / sqrt(2 + k/16))`` for odd E
     - with ``q = floor(E/2)``: even E and m = 0 give exactly 2^-q; otherwise exponent −q−1, fraction ``(y − 4096) >> 2``
   * - EX2
     - ``T[k] = round(4096 * 2^(k/32))``
     - with ``X = floor(a * 1024)``, ``n = X >> 10`` and ``g = X & 1023`` in place of m: exponent n, fraction ``(y − 4096) >> 2``
   * - LG2
     - ``T[k] = round(4096 * log2(1 + k/32))``
     - ``(E * 4096 + y) / 4096`` rounded to FP16, nearest even; exactly 0 gives +0

``round`` is to nearest, halves away from zero. Special inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - RCP
     - RSQ
     - EX2
     - LG2
   * - ±0
     - ±inf
     - ±inf
     - 1.0
     - −inf
   * - +inf
     - +0
     - +0
     - +inf
     - +inf
   * - −inf
     - −0
     - NaN
     - +0
     - NaN
   * - negative, nonzero
     - by the rule
     - NaN
     - by the rule
     - NaN
   * - NaN
     - NaN
     - NaN
     - NaN
     - NaN

For EX2, a ≥ 16 gives +inf and a < −15 gives +0 before the table is used.

The mantissa multipliers (11 by 11 bits) reduce their partial products with
full adders wired in order of arrival, the method of *A Study on Multicomputer
Systems for 3D Image Generation*, section 3.5: in each column the earliest
signal is added with the pair that wastes least of the adder's delay, and the
column's carries, with their arrival times, start the next column.

Top
---

South strip
~~~~~~~~~~~

The south strip lies below the bottom row of cores. It holds a register at every
south pin, the dispatch steering, the 16-entry return buffer and its credits, the
program load header decoder, and the last texture request and color merge
stages.

Spine
~~~~~

The spine has one pipeline stage for each row of cores (row 0 at the bottom,
cores ``u_core<2r>`` on the west and ``u_core<2r+1>`` on the east). Fragments,
program loads and texture returns climb as shared buses with a valid for each
core. Texture requests and colors merge row by row on the way down: each row
stage takes its two cores and the stage above in a round robin weighted by the
number of cores behind each input (1, 1 and 2r' for the stage above, where r' is
the number of rows above), so every core gets an equal share under full load. No
combinational path climbs more than one row. The texture tag is formed at the
row stage from the core number and the core's slot.

APB registers
~~~~~~~~~~~~~

The registers sit in the ``clk`` domain. The APB side runs on ``pclk`` and
reaches them over a four-phase request and acknowledge handshake with two-flop
synchronizers. The address, write flag and data are held steady while the
request is high. The ``clk`` end of the handshake is reset by ``presetn``
synchronized into ``clk``, not by ``rst_n``, so it answers every request in one
``clk`` cycle: with the access done and no error, or, while the synchronized
``rst_n`` is asserted, with no effect and an error bit that becomes
``apb_pslverr``.

A snapshot copies the free-running cycle counter and the eight issue counters on
one ``clk`` edge, so the issue rate can be measured from the ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.000 ns
     - 10.0 ns
   * - ``pclk``
     - ``pclk``
     - 10.0 ns, asynchronous to ``clk``
     - 10.0 ns

Uncertainty is 30 ps for setup and 8 ps for hold in both modes.

``rst_n`` and ``presetn`` may be asserted at any time. Each is sampled by a
two-flop synchronizer in its own domain, assertion like release, and then acts
as a synchronous reset, because the ASAP7 scan flops have no asynchronous reset:
the first registers behind the synchronizer take the reset at the third rising
edge of their clock after the pin falls, and leave it at the third after it
rises. The synchronized ``rst_n`` resets the south strip directly and climbs the
spine with one register per row; each core registers it once more.

``rst_n`` alone resets every register of the ``clk`` domain (the cores, spine,
strip, APB registers, counters and the return buffer) except the ``clk`` end of
the APB handshake. The APB side keeps working and returns errors while the
synchronized ``rst_n`` is asserted. Fragments, colors, requests and returns in
flight are lost, and the texture unit clears its credits. The banks, the program
RAM and the uniform RAM have no reset, so registers, programs and uniforms keep
their contents through ``rst_n``. A write in flight when ``rst_n`` is asserted
may be lost.

The shortest ``presetn`` pulse is 3 ``pclk`` cycles, and ``pclk`` must run
during it, because its synchronizer samples assertion as well as release.

``presetn`` alone resets the ``pclk`` end of the handshake, and its synchronized
copy resets the ``clk`` end. An access already seen in the ``clk`` domain
completes there, and its response is dropped. Nothing else is affected.

The shortest ``rst_n`` pulse is 8 ``clk`` cycles. The synchronizer takes two,
each of the four spine rows adds one, and the core's input register one more,
so the last core enters reset seven cycles after the strip. An eight-cycle pulse
leaves at least one cycle in which every part of the cluster is in reset.
Every part of the cluster is then in reset in one common cycle, so no transfer
can pass from a part that has left reset to one that has not entered it. Every
clock gate is enabled while its domain's reset is asserted, so gated registers
see the reset.

Modes and test
--------------

In ``func``, ``test_mode`` and ``scan_en`` are 0; in ``shift`` both are 1. Scan
is full: 4 chains in each core, and 33 at the top, 32 on ``clk`` (each one core
chain and a share of the spine's flops) and one on ``pclk``. No chain crosses a
clock domain. Clock gates are integrated gates behind one wrapper, enabled by the
function, by the domain's reset, and by ``scan_en`` as test enable.

Floorplan
---------

Core outline
~~~~~~~~~~~~

The core is near square and is placed at 48% utilization, counted the way the
sign-off figure ``utilisation_pct`` counts it: standard cells, taps and macros
over the core area. The first outline follows from the macro area and the cell
estimate.

.. list-table:: First core outline (estimate)
   :header-rows: 1

   * - Item
     - Size
     - Area (um²)
   * - four banks, ``fakeregfile_128x64``
     - 4 × 8.36 × 33.6 um
     - 1,124
   * - program RAM, ``fakeram_256x128``
     - 16.72 × 84.0 um
     - 1,404
   * - uniform RAM, ``fakeregfile_64x64``
     - 8.36 × 28.0 um
     - 234
   * - macros
     -
     - 2,762
   * - standard cells
     - 26,000 cells at about 0.17 um² each
     - 4,500
   * - core area at 48%
     - (2,762 + 4,500) / 0.48
     - 15,130, a square of 123 um

The average cell area is an estimate. For scale, the kit's smallest two-input
NAND is 0.06 um² and its scan flop 0.36 um². Taps (0.029 um² each) add well
under 1%. The macros take 18% of the core and the cells about 36% of the area
beside them. The low cell density leaves room for the wiring of the operand
collector, which limits the core on M5. Once the core has been synthesized, its
cell area replaces the estimate and the outline is recomputed by the same rule.

Macros and units in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Positions are given for the core in R0, with the spine to the west. Every signal
pin of the kit's SRAM macros lies on the macro's west edge in R0, on M4, so the
orientation of each macro follows from the side its pins must face.

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Orientation
   * - port registers of ``disp``, ``texreq``, ``texret``, ``color`` and ``pload``
     - along the west edge, next to their pins
     -
   * - banks ``u_bank0`` to ``u_bank3``
     - two by two in the middle, pin edges facing the operand collector
     - west pair MY, east pair R0
   * - operand collector and swizzle crossbar
     - between the two bank columns
     -
   * - vector lanes ``u_lane0`` to ``u_lane3``, scalar unit ``u_scalar``
     - beside the collector
     -
   * - thread state, scheduler and decode
     - between the program RAM and the banks
     -
   * - program RAM ``u_program_ram``
     - upright on the east edge, pins toward scheduler and decode
     - R0
   * - uniform RAM ``u_uniform_ram``
     - beside the program RAM, on the east edge
     - R0

The data flow sets this order. Fragments and texture returns enter at the west
edge and go to the banks, operands leave the banks toward the collector and the
lanes, and results return to the banks. Instructions travel west from the
program RAM to decode and the read addresses, and the uniform operand joins the
collector in cycle 3.

Every core pin is on M4 along the spine-facing edge. The core has 506 signal
pins, so on a 123 um edge there is one pin every 0.24 um, which is one M4 track
in five (pitch 0.048 um).

The core's supply straps run on M5, which the core also uses for signals. The
macros block M1 to M4 and have their supply pins on M4, so the straps cross
them and connect by vias.

Die
~~~

The eight cores stand in two columns of four beside the spine, row 0 at the
bottom. The west column (``u_core<2r>``) is mirrored (MY) and the east column
(``u_core<2r+1>``) is placed R0, so the port edge of every core faces the spine.
The channel between two rows is at most 12 um, and the south strip below row 0
is at most 12 um high.

.. list-table:: First die outline (estimate)
   :header-rows: 1

   * - Dimension
     - Derivation
     - Size
   * - width
     - 2 × 123 um of core + 30 to 40 um of spine
     - 276 to 286 um, about 290 um
   * - height
     - 4 × 123 um of core + 3 × 12 um of channel + 12 um of strip
     - 540 um

The die then holds about 8 × 26,000 + 25,000 = 233,000 placed cells and 48
macros. The 603 ports of ``fsc_top`` on the 290 um south edge leave 0.48 um of
edge for each port.

Spine width
~~~~~~~~~~~

The spine width is set by the wires that climb it at the cut just above the
south strip, where the links of all eight cores cross. Texture requests and
colors have merged by then into one link each.

.. list-table:: Wires at the cut above the south strip (estimate)
   :header-rows: 1

   * - Group
     - Wires
     - Count
   * - dispatch
     - 128 data, a valid and a grant for each core
     - 144
   * - program load
     - 74 data, a valid and a grant for each core
     - 90
   * - texture return
     - 72 data, a valid and a grant for each core
     - 88
   * - texture request
     - 80 data, valid, ready
     - 82
   * - color
     - 96 data, valid, ready
     - 98
   * - control and status
     - ``ctl_window``, synchronized ``rst_n``, and for each core ``ctl_status_clr``, ``sts_word`` and ``sts_issue``
     - 269
   * - scan
     - input and output of the 32 ``clk`` chains
     - 64
   * - total
     -
     - 835

Buses climb on M5 (pitch 0.048 um) and M7 (pitch 0.064 um), which give 20.8 and
15.6 vertical tracks per um, 36.5 in all. A spine of width w therefore holds
36.5 × w tracks.

.. list-table::
   :header-rows: 1

   * - Spine width
     - Vertical tracks on M5 and M7
     - Share taken by the climb
   * - 25 um
     - 911
     - 92%
   * - 30 um
     - 1,094
     - 76%
   * - 40 um
     - 1,458
     - 57%

The tracks that the climb leaves serve the spine's own cells, the M7 straps of
the top grid and the row stages' links into the cores. Buses may also run on M7
over the cores, between the straps of the top grid. The spine is 30 to 40 um
wide, and the global route of the top sets the width within that range. The
top's cells (see `Size of the top`_) fill about a fifth of the spine, the strip
and the channels, so the spine is sized by its wires.

Size of the top
~~~~~~~~~~~~~~~

The top holds about 25,000 cells, of which 10,100 are registers. Its registers
follow from the widths and depths of its buffers, and the logic that selects
among them adds about one and a half cells for each register.

.. list-table:: Registers and cells of ``fsc_top`` by unit (synthesis, run signoff-a0-1)
   :header-rows: 1

   * - Unit
     - Registers, by structure
     - Registers
     - Cells
   * - south strip
     - return buffer 16 × 72 = 1,152; dispatch pin register and queue 541;
       program load pin register and queue 315; color and texture request
       output registers, two entries each, 195 + 163; load decoder and
       fragment count 37
     - 2,496
     - 4,667
   * - spine row 0 to 2, each
     - receive buffers of two entries for each core's texture request and
       color link, 2 × 2 × (80 + 98) ≈ 712; skid entries for the stage above,
       163 + 195; dispatch, program load and texture return stages 273 + 165
       + 161; status words of the cores at and above the row, 16 per core
     - 1,767 to 1,865
     - 4,084 to 5,144
   * - spine row 3
     - as rows 0 to 2, without the skid entries and with two status words
     - 1,359
     - 3,095
   * - register map
     - cycle counter and snapshot, 2 × 32; eight issue counters and their
       snapshots, 2 × 256; configuration and status clear 61
     - 637
     - 1,873
   * - APB slave and target
     - request, address, data and response registers on both sides of the
       handshake, with the reset synchronizers
     - 153
     - 524
   * - port buffers and shared logic
     - 
     - 
     - 1,025
   * - total
     - 
     - 10,094
     - 24,849

The first estimate of 12,000 cells counted one pipeline register for each bus
at each row and the registers at the south pins. It left out the two-entry
receive buffers that the credit links need on the spine side of every core's
texture request and color link (2,848 registers over the four rows), the skid
entries where each row's merge takes the stage above (1,074), the status words
carried down the rows (320) and the depth of the return buffer. The selects of
the weighted merges grow with the entries behind them. The routed top has
5,937 um² of cells (top-signoff-5).

Final outlines
~~~~~~~~~~~~~~

The outlines below replace the estimates. They follow from the routed core of
run core-signoff-5, whose cell area is measured after the clock tree, timing
repair and hold repair, and they are the outlines that the layout uses.

.. list-table:: Core outline
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - standard cells
     - measured on the routed core
     - 4,938 um²
   * - taps
     - 2,671 taps of 0.029 um²
     - 78 um²
   * - macros
     - six SRAMs, as in the first outline
     - 2,762 um²
   * - core area at 48%
     - (4,938 + 78 + 2,762) / 0.48
     - 16,205 um², a square of 127.3 um
   * - core
     - near square, in whole sites (0.054 um) and rows (0.270 um)
     - 127.224 × 127.440 um (16,213 um²)
   * - die of the core
     - core and a margin of 1.08 um on every side
     - 129.384 × 129.600 um

The floorplan sizes the core from the scan netlist's cell area and a growth of
9% for the tree and repairs, which the routed core confirmed (8.9%). Sign-off
counts 47.98% on the routed core.

.. list-table:: Die outline
   :header-rows: 1

   * - Dimension
     - Derivation
     - Size
   * - spine
     - at least 36 um for the climb and the spine's cells, rounded to the
       placement grid
     - 36.072 um
   * - channel between rows
     - at least 9.8 um for the links and straps, rounded to the placement grid
     - 10.800 um
   * - south strip
     - one row of pin registers and their wiring, rounded to the grid
     - 10.800 um
   * - width
     - 2 × 129.384 + 36.072
     - 294.840 um
   * - height
     - 10.800 + 4 × 129.600 + 3 × 10.800
     - 561.600 um

Clock tree
~~~~~~~~~~

The ``clk`` pin is at the middle of the south edge. The tree runs up the spine
as a trunk, with a tap for each row that feeds that row's spine stage and the
clock pins of its two cores. The south strip is clocked near the root.

Each row's spine flops are clocked at the arrival time of the core's port
registers, taken from the core's timing model, so that a spine stage and the
port registers of its cores see the same edge. Flat timing holds the skew
between a spine stage and its core's port registers to 30 ps at both the slow
and the fast corner.

Power grid
~~~~~~~~~~

The core's supply straps are on M5 and form its supply pins. The top grid runs
on M6 and M7, joins the M5 straps of every core where its M6 straps cross them,
and feeds the spine and the strip. The top's supply pins are its M7 straps.

Timing budgets
--------------

Figures are for the slow corner and the ``func`` mode unless another is named.
The period is 1.000 ns, and the uncertainty (30 ps setup, 8 ps hold) comes out
of every share below.

South edge
~~~~~~~~~~

Each interface is given an external delay, in and out, relative to ``clk`` (or
``pclk`` for APB) at the pins. The cluster's share is the rest of the period.
Every south pin is registered in the strip, so the cluster's share covers one
register and a wire of at most 12 um. Each port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Cluster's share
   * - ``texret_``, ``texreq_``
     - 350 ps
     - 650 ps
   * - ``disp_``
     - 400 ps
     - 600 ps
   * - ``pload_``
     - 450 ps
     - 550 ps
   * - ``color_``
     - 500 ps
     - 500 ps
   * - ``apb_``
     - 4.0 ns
     - 6.0 ns of the 10 ns ``pclk`` period

In ``shift`` every port has 4.0 ns of the 10 ns period outside the cluster.

Core boundary
~~~~~~~~~~~~~

Every core input is registered before any logic and every core output comes
straight from a register, so each link between a spine stage and a core is a
single register-to-register path that crosses the core's edge. Its period is
split half and half. The core's constraints give every input an input delay and
every output an output delay of half the period, relative to ``clk`` at the
core's clock pin: 500 ps in ``func`` and 5.0 ns in ``shift``. The top's
constraints give its side of every link the other half, from the spine flop to
the core pin and from the core pin to the spine flop.

For hold, the clock-to-output of the launching register and its wire across
the edge must cover the 30 ps skew limit, the 8 ps hold uncertainty and the
capturing register's hold time, at the fast corner.
Hold buffers for these links go on the top's side, because the core is hardened
once for all eight places.

SRAM paths
~~~~~~~~~~

The SRAMs have typical timing only: 218 ps from clock to read data, and 50 ps of
setup and of hold on every input. Figures that rest on them are estimates. A
path from a macro's read data to a register has 1000 − 218 − 30 = 752 ps, less
the register's setup. A path into a macro must arrive 50 + 30 = 80 ps before the
edge, so the pick and the program address have 920 ps, less the clock-to-output
of the ready registers. Data into a macro must stay stable for 50 + 8 = 58 ps
after the edge at every corner, which the launching register's clock-to-output
and its wire must cover.

The setup reserve of the final F2I stage is given under `Revision B0`_.

Power and IR drop
-----------------

The cluster has one supply, ``VDD`` and ``VSS``. Static IR drop is at most 3% of
the supply on each rail. Because the drops of the two levels add, the limit is
shared out between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
     - To
   * - ``fsc_core``
     - 1%
     - its M5 straps
     - its cells and macros
   * - ``fsc_top``
     - 2%
     - its M7 supply pins
     - the cores' M5 straps and the cells of spine and strip

Of the kit's nominal 0.70 V, these shares are 7 mV and 14 mV.

The analysis assumes the following SRAM power. The power of the standard cells
is taken from the activity of the sustained workload run on the final netlist.

.. list-table::
   :header-rows: 1

   * - Macro
     - Each
     - Per core
     - Cluster
   * - ``fakeregfile_128x64``
     - 1.5 mW
     - 4, 6.0 mW
     - 32, 48.0 mW
   * - ``fakeram_256x128``
     - 2.5 mW
     - 1, 2.5 mW
     - 8, 20.0 mW
   * - ``fakeregfile_64x64``
     - 0.8 mW
     - 1, 0.8 mW
     - 8, 6.4 mW
   * - all SRAMs
     -
     - 9.3 mW
     - 74.4 mW

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Checked by
   * - utilization
     - 48% of each core, as given under `Core outline`_
     - the sign-off figure ``utilisation_pct``, and the outline check in CI
   * - SLVT cells
     - at most 35% of the standard cells of each level, counted by instance
     - a script on each level's final netlist
   * - static IR drop
     - 1% in the core, 2% in the top, per rail
     - sign-off
   * - scan
     - full scan, in the chains given under `Modes and test`_
     - a shift simulation through every chain, and the outline check in CI
   * - clock gating
     - every gate an ``fsc_clock_gate``, enabled as given under `Modes and test`_
     - the four-state simulation after reset
   * - throughput
     - one instruction per cycle in every core
     - the sustained workload run, ``FIGURE issue_permille N``, N = 1000

The workload run takes two snapshots while every core has four ready threads in
each bank and prints ``1000 × I / (8 × C)``, rounded down, where I is the sum
of the eight issue counters' increments and C the cycle counter's increment
between the snapshots. Sign-off reads it as ``bench_issue_permille``.

Revision B0
-----------

B0 adds two functional changes to the routed A0 databases by script: rounding to
nearest even in F2I when ``rnd`` is 1, and a sticky FP16 overflow flag in bit 15
of each core's status word. Their behaviour at the ports and registers is given
in the interface document (Revision B0). A0 is built for them:

- ``rnd`` (instruction bit 106) is carried to the final stage of F2I, where A0
  ignores it;
- A0 registers the guard, round and sticky bits at that stage, and the core's
  input register for ``ctl_status_clr[15]``, all kept through synthesis;
- A0 registers an overflow bit beside each lane's result (``result_overflow``,
  cycle 11, with the vector write and its mask) and beside the scalar result
  (``scalar_overflow_q``, cycle 12, with the scalar write and its component),
  all five kept through synthesis. A bit follows the arithmetic alone, also
  for a lane that the mask leaves out or a write that is dropped. The B0 flag
  is then the OR of these bits, each gated by its write, into one new flop,
  because the result register alone cannot tell an overflow from an infinite
  operand (65504 × 2 and ∞ × 1 both leave 0x7C00);
- bit 15 of ``sts_word`` is a port that reads 0 in A0 and is wired through the
  top's register map;
- the final stage of F2I keeps at least 250 ps of setup slack at the slow corner
  in A0, the depth of a 16-bit increment, its carry select and the saturation
  select.

Rounding
~~~~~~~~

The final stage holds the A0 result ``final_value`` (already signed and
saturated) with ``final_guard``, ``final_round``, ``final_sticky``,
``final_sign`` and ``final_rnd``. The guard, round and sticky bits are zero
for a saturated, NaN or zero input. B0 inserts one function between these
registers and the scalar result select::

    up      = rnd & guard & (round | sticky | final_value[0])
    rounded = final_value + (sign ? -up : up)

The magnitude of a value with fraction bits is below 1024, so the increment
never reaches the saturation limits, and ``final_value[0]`` is the magnitude's
lowest bit in both signs. No register is added.

Overflow flag
~~~~~~~~~~~~~

One flop beside the status register holds the flag. It is set when a write
that is taken carries an overflow bit: a lane of the vector write whose mask bit
is 1, or the scalar write. The write fields that reach the writeback stage are
already cleared for a write that the window drops, so each overflow bit is gated
by its write field and, for a lane, its mask bit. The flag is cleared by ``status_clr_q[15]`` unless a set arrives in the
same cycle, and by the core's reset.

ECO
~~~

Each change is a script on the routed A0 core. The patched RTL is
resynthesized, and the changed registers' fan-in is compared with A0's. The new
logic lies between registers that both netlists share (the F2I final-stage
registers and the scalar result select; the five overflow registers, the
writeback's write fields and ``status_clr_q[15]``), so only those cells are
brought into the database and joined by register name. A0 carries no spare
gates: the new cells are placed in free sites next to the scalar unit's final
stage and the status register, where the core's 48% utilization leaves about
half of each row free. The new flop takes the clock from the leaf buffer that
drives the status register's flops and joins the scan chain that passes
nearest, which becomes one flop longer. The flag leaves the core through a
buffer of its own placed at the ``sts_word[15]`` pin, because at the top the
pin's wire runs on to the register map.

At most 300 cells per core are added or moved. New flops join existing clock
leaves and scan chains, and the SRAMs, pins and clock tree stay as they are.
The top of B0 keeps A0's netlist, placement and wiring, and takes the B0 core's
abstract, timing views and GDS.

Grade C0
--------

C0 is a faster grade of B0: the same function, synthesized and laid out anew
for a ``clk`` period of 0.909 ns (1.1 GHz) at the slow corner (SS, 0.63 V,
100 C). It is footprint-compatible with A0, so that the SoC's floorplan does not
move: the die of each level, the core's macro positions and every pin and its
order are A0's. A0 and B0 are built and released as before.

.. list-table::
   :header-rows: 1

   * - Item
     - A0 and B0
     - C0
   * - ``clk`` in ``func``
     - 1.000 ns
     - 0.909 ns
   * - ``pclk``, and both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold
   * - external delays at the south pins
     - as under `South edge`_
     - the same: the SoC's delays do not shrink with the cycle
   * - core partition budget, each side of the core edge
     - 500 ps
     - 454.5 ps
   * - SRAM power, each
     - 1.5, 2.5 and 0.8 mW
     - 1.65, 2.75 and 0.88 mW
   * - core outline
     - as under `Final outlines`_, at 48%
     - A0's, at most 50%
   * - top outline, macro positions, pins
     - as under `Final outlines`_
     - A0's

Everything else is as in A0 and B0: ``THREADS`` 32, every unit and SRAM, the
routing layers, the IR-drop split of 1% and 2%, SLVT at most 35% of the cells of
each level, one instruction per cycle per core, pick to last write in at most
14 cycles, full scan and clock gating.

Budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~

The cluster's share of each south-edge path is the period less the external
delay, so every share loses 91 ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Cluster's share in A0
     - Cluster's share in C0
   * - ``texret_``, ``texreq_``
     - 350 ps
     - 650 ps
     - 559 ps
   * - ``disp_``
     - 400 ps
     - 600 ps
     - 509 ps
   * - ``pload_``
     - 450 ps
     - 550 ps
     - 459 ps
   * - ``color_``
     - 500 ps
     - 500 ps
     - 409 ps
   * - ``apb_``
     - 4.0 ns
     - 6.0 ns
     - 6.0 ns

A path from an SRAM's read data to a register has 909 − 218 − 30 = 661 ps, less
the register's setup. The core's half-cycle budget is 0.5 × 909 = 454.5 ps,
derived from the period by the constraints. The SRAM power scales with the
clock, so a core's macros take 4 × 1.65 + 2.75 + 0.88 = 10.23 mW and the
cluster's 81.8 mW.

The core's outline stays 127.224 × 127.440 um. Its A0 netlist filled 47.98% of
it, so C0 has 2% of the core area, about 330 um², for the larger cells and
repairs of the faster clock, and the utilization budget becomes at most 50%.

Closure
~~~~~~~

At 1.0 GHz A0's worst paths had the slacks below, and each loses 91 ps at
0.909 ns. The figures of release-1's layout come from its sign-off run, or, where
the sign-off lists no such path, from the router's extraction of the same
layout (run c0-flow-1).

.. list-table::
   :header-rows: 1

   * - Path
     - A0 at 1.0 ns
     - Expected at 0.909 ns
   * - a lane's multiply-add, second to third register (core)
     - +56.1 ps (sign-off)
     - about −35 ps
   * - ``color_ready`` into the strip's fragment count and color output entry
     - +28.6 ps (sign-off)
     - about −62 ps
   * - ``texreq_ready`` into the texture request output entry
     - +106.6 ps (router)
     - about +16 ps
   * - ``func`` bound on a scan output (``scan_out[26]``)
     - +116.7 ps (router)
     - about +26 ps

Layout means come first: synthesis at the C0 clock, threshold swap on the
failing cones, sizing, scan chain ends moved toward the south edge and the
strip's output logic placed at its pins. An RTL change needs the report that
shows the layout cannot close the path, and is a patch on B0's sources, so
that A0's frozen RTL and B0's patches stay as they are. The pipeline keeps a
spare cycle between pick and the last write (13 of 14) for the multiply-add.

The ready pins of ``color`` and ``texreq`` stay unregistered, because the
cluster is the sender on both interfaces and a registered copy of the ready
would arrive one cycle after the output entry must change. If their cones
cannot be closed in the layout, the next states of the output entries and of
the fragment count are formed from registers for both values of the ready, so
that the pin only selects between them, with every pin-visible cycle as in A0.

Scan chain ends
~~~~~~~~~~~~~~~

In ``func`` each scan port has a bound of one period, counted from the
registers' clock. In A0 a ``clk`` chain ends on a spine flop of its core's row,
up to 450 um from the south edge, and at 0.909 ns that climb missed the bound
by 9 ps in the first C0 layout (run c0-flow-1).
In C0 every ``clk`` chain therefore ends on the strip flop nearest its
``scan_out`` pin. The climb becomes a hop inside the chain, which only ``shift``
times, and each chain is one flop longer than in A0. The ``pclk`` chain is
unchanged.

Grade P0
--------

P0 is a low-power grade of B0 at 1.0 GHz. It has B0's function, cycle for
cycle at the pins, and is synthesized and laid out anew from B0's sources with
the changes below. Its power at the typical corner (TT) on the sustained
workload is 15% below B0's. It is footprint-compatible with A0 in the same way
as C0: A0's outlines (core 127.224 × 127.440 um), macro placement and pin order
are kept, and the core's utilization may rise to at most 50%. A0, B0 and C0
stay released and rebuild byte for byte.

At the pins P0 keeps one instruction per cycle per core, pick to last write in
at most 14 cycles, the fall of ``busy`` eight cycles after the last color, and
the old value for a uniform read in the cycle a load writes the same uniform.
The clocks, uncertainty, south-edge budgets and the core's half-cycle budget
of 0.5 ns are A0's and are met at the slow corner. ``THREADS`` 32, every unit
and SRAM, the routing layers, the IR-drop split of 1% and 2%, SLVT at most 35%
of the cells of each level, full scan, flat timing with a skew of at most
30 ps and every check that the project runs on A0 are kept as well.

Power goals
~~~~~~~~~~~

The goals are judged on the sign-off's power run in ``func`` at TT over the
whole sustained workload (``test=workload``, no window).

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - P0 goal
   * - core, ``power_mw``
     - 54.18 mW
     - at most 45.8 mW
   * - core cells, ``power_mw`` less ``macro_power_mw``
     - 14.33 mW
     - at most 13.0 mW
   * - top, ``power_mw``
     - 440.35 mW
     - at most 374 mW
   * - top's own cells, ``power_mw`` less ``macro_power_mw``
     - 6.91 mW
     - recorded

The top takes each core's power from the P0 core's sign-off report. Eight
cores at the core goal and B0's own cells give 8 × 45.8 + 6.91 = 373.3 mW.

B0's core runs the workload in 3,672 cycles and issues 3,000 instructions. Of
its 54.18 mW in core-b0-6, the six SRAM views take 30.55 mW, of which 29.64 mW is on their
clock pins (5.39 mW for each bank and the uniform SRAM, 2.69 mW for the
program SRAM) and 0.77 mW is leakage. The assumed SRAM power under
`Power and IR drop`_ adds 9.3 mW. The cells take 14.33 mW, which is 6.75 mW in
flops, 3.07 mW in clock buffers, 0.07 mW in clock gates and 4.44 mW in other
logic, with 0.02 mW of leakage among them.

The placeholder SRAM views charge 1.345 pJ on each rising and each falling
edge of every SRAM clock pin, whether or not the SRAM reads or writes, which is
2.69 mW per pin at 1.0 GHz. The specification's SRAM power stays added as a
constant. The total is therefore an estimate that rests on the placeholder
views, and the cell goal, about 10% below B0's cells, is the part that does
not. P0 must meet both.

Means
~~~~~

Each RTL change is a patch on B0's sources with its expected saving as its
reason. The benches are locked, and P0 passes B0's benches unchanged on its
RTL and netlists. The table lists the means in the order of expected yield.

.. list-table:: Expected saving per core on the workload
   :header-rows: 1

   * - Group
     - B0
     - Clock duty
     - Saving
   * - SRAM gates, write pins of the four banks
     - 4 × 2.69 mW
     - 39 to 42%
     - 6.2 to 6.6 mW
   * - SRAM gates, read pins of the four banks
     - 4 × 2.69 mW
     - 53 to 57%
     - 4.6 to 5.1 mW
   * - SRAM gate, uniform SRAM, both pins
     - 5.39 mW
     - 27%
     - 3.9 mW
   * - SRAM gate, program SRAM
     - 2.69 mW
     - 83%
     - 0.5 mW
   * - register gates, data registers of the dispatch, texel-return and
       program-load links (271 flops)
     - 0.53 mW
     - 3% (dispatch valid)
     - 0.5 mW
   * - register gates, four vector lanes and the scalar unit (1,698 flops)
     - 2.86 mW
     - 84%
     - 0.47 mW and the clock buffers behind the gates

B0's figures come from its core sign-off, run core-b0-6. The SRAM duties were
counted on B0's RTL over the workload, 3,743 cycles from reset release
(p0-measure-1), and the register gates' duties on P0's RTL (p0-bench-1). The banks save about 11.3 mW together and the SRAM gates about 15.6 mW,
so the core is expected at about 54.18 − 15.6 − 1.0 = 37.6 mW. Its cells are
expected at about 13.4 mW, so the cell goal also needs the layout means: a
clock tree with fewer buffers and levels and the gates placed at their sinks,
and sizing after routing, downsized where slack allows and with fewer hold
buffers.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM clock pin is driven by an integrated clock gate,
``fsc_sram_clock_gate``, that is enabled only in the cycles in which its port
reads or writes.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Gate
     - Enabled by
   * - bank read pin
     - ``u_read_gate``
     - a source read (the bank's phase register, the read stage's valid
       register and its bank-read register) or a send read (``read_valid_q``
       and not ``zero``)
   * - bank write pin
     - ``u_write_gate``
     - the vector write in phase 3 or the scalar write in phase 0 (phase
       registers and the writeback stage's write bit), a texel return (its
       valid and write registers) or a dispatch write (its register)
   * - uniform SRAM, both pins
     - ``u_gate``
     - ``read0_valid_q`` and ``read0_uniform_read_q``, or the program-load
       buffer's head valid and its uniform bit
   * - program SRAM
     - ``u_gate``
     - ``program_write_q`` or ``slot_any_q``

Each enable is an AND and OR of register outputs loaded at the edge before, so
it settles within the cycle before the SRAM's edge. No enable passes through
the pick's priority logic or a pin's ready. The gate is placed at its SRAM's
clock pin, and its clock joins the tree at the level that brings the SRAM's
edges nearest the registers' mean arrival. Its enable is timed against
the gate's own clock arrival, which is earlier than that of its sinks, so the
enable path has less than a period.

A bank's two pins have a gate each. No cycle reads and writes one bank
address, because a thread waits for its own writeback before it is picked
again, and an assertion in the core, on each bank's read and write ports,
fails on such a cycle in every bench run.
The uniform SRAM's pins share one gate, enabled on a read or a write. A read
in the cycle of a load to the same uniform then sees both pins take one edge
and returns the old word, without resting on the skew between two gated
clocks.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The data registers of the three links load only in the cycles in which the
link's valid input is high, and each link buffer reads its data register only
in the cycle after it loaded. The valid input drives the gate's enable
directly. These gates are therefore the one place where a core input reaches
logic before a register, and the enable has the core's half of the period less
the gate's early clock arrival.

The vector lanes and the scalar unit hold no state of their own, and their
results are written only for an instruction. Each unit has a gate that is open
while an instruction is in cycles 7 to 10, the OR of four writeback valid
pipeline registers.

Reset and scan
~~~~~~~~~~~~~~

The SRAM gates have no reset term. Their enables come from registers that
reset to 0, so a core held in reset stops its SRAM clocks once those registers
have reset. This is the one exception to the rule under `Clocks and resets`_
that a gate opens during its domain's reset. The SRAMs have no reset, and A0's
wrapper would clock all eleven SRAM pins of a core held in reset, 29.6 mW per
core. The link data and execute unit gates use A0's wrapper, ``fsc_clock_gate``,
and are open during reset. Each new gate takes ``scan_en`` as its test enable,
so ``shift`` is unchanged.

Own figures
~~~~~~~~~~~

Beside the sign-off's figures, the project reports for B0 and P0 the clock
duty of each SRAM port on the workload, the share of flops behind a clock gate
with their clock duty, and the core's power when idle. The idle figure is
taken with the clock running after reset and no fragment dispatched, not in
reset, where the register gates are open.

D0 and D1
---------

Release 1.2 ships A0, B0, C0 and P0. None of their base layers holds a spare
cell, so any change after their masks would cost every layer. D0 is P0's
function on a new all-layer base that carries spare cells, a revision field set
in metal, and margin at P0's two thinnest points. D1 is D0 changed in metal
alone. It makes three functional changes at the two levels on D0's routed
databases by reconnecting spare and revision cells, and every cell of D0 stays
in its place. A0, B0, C0 and P0 stay released as they are and rebuild byte for
byte.

.. list-table::
   :header-rows: 1

   * - Item
     - D0
     - D1
   * - function
     - P0's, cycle for cycle at the pins, with ``ID`` reading 0xCF5C_0020 as
       before, except for the ready pins in reset (`Ready pins in reset`_)
     - D0's with the three changes under `Changes in D1`_
   * - design names
     - ``fsc_core-d0``, ``fsc_top-d0``
     - ``fsc_core-d1``, ``fsc_top-d1``
   * - clocks and budgets
     - P0's, with ``clk`` at 1.0 ns, ``pclk`` and ``shift`` at 10 ns, and A0's
       uncertainty, OCV and port budgets
     - D0's
   * - outline and pins
     - A0's outline, pins and pin order, with the core's utilization at most
       50%
     - D0's
   * - power goals, TT on the workload
     - P0's, with the core at most 45.8 mW, its cells at most 13.0 mW and the
       top at most 374 mW
     - D0's
   * - layout
     - new from synthesis, on P0's floorplan and clock gates
     - an ECO on D0's routed core and top in wires and vias only, with base
       layers, pins and outline frozen against D0

Spare cells
~~~~~~~~~~~

D0 places islands of spare cells over the standard-cell area of each level. In
the core they lie on a grid of about 20 um over the rows, so that no register
is more than about 15 um from an island. At the top an island stands beside
each row of cores along the spine, and more islands stand in the south strip.
Every island holds the 13 cells below. The core carries some 400 spare cells,
1.3% of its placed cells, and the top some 200. The layout sets the exact
number of islands.

.. list-table:: Cells of one island
   :header-rows: 1

   * - Kind
     - Cells
     - Drive
   * - ``nand2``, ``nor2``, ``inv``
     - 2 each
     - x1
   * - ``aoi22``, ``oai22``, ``xor2``
     - 1 each
     - x1
   * - ``buf``
     - 1
     - x2, the kit's smallest buffer
   * - ``dff``, a scan flop
     - 1
     - x1
   * - ``tiehi``, ``tielo``
     - 1 each
     - tie the inputs of the island's other cells

A spare cell is named ``spare_NN_<kind>_<k>``, where NN numbers the island and
k the cell within its kind. A spare gate has its inputs tied and its output
open, and repair and sizing leave every spare cell alone. A spare flop is
clocked by ``clk`` from a free-running leaf buffer near its island, has D tied
low and is stitched into a scan chain. A change that uses one therefore keeps
the chains whole and needs no clock wire. The clock pin of a spare flop takes
about 0.8 uW, some 0.03 mW per core.

Revision field
~~~~~~~~~~~~~~

``ID[15:8]`` holds the metal revision. It is read from eight revision cells at
the top, one for each bit. A revision cell is a tie-high and a tie-low cell
side by side, and the bit's net is joined to one of the two on a single
routing layer, so a metal change flips the bit. Synthesis keeps the revision
cells and the read multiplexer they feed. D0 reads 0x00 and D1 0x01.

Margins
~~~~~~~

P0's core cells came in at 12.97 mW against the goal of 13.0 mW (core-p0-2),
which is within the spread of one layout against another, and the spare flops
add to them. Each spare flop is a sink of a free-running clock, while 86% of
P0's flops sit behind gates (p0-checks-1), so the spare flops may cost two to
three times the 0.03 mW of their clock pins. D0 therefore downsizes cells after
routing and aims at 12.8 mW or less, which keeps D1 and a later layout of D0
inside the goal.

P0's top met ``color_ready`` into the strip's fragment count at +10.9 ps in its
sign-off (top-p0-1). The router's figure for the same end moved by 33 ps or
more from one top layout to the next (p0-flow-1 and p0-flow-2), and D1 wires
new logic into that strip. D0 forms the next states of the fragment count and
of the color output entries from registers for both values of the ready, so
that the pin only selects between them, which is the fallback given under
`Closure`_. Every pin-visible cycle stays as in P0. D0 aims at +40 ps on that
end.

Ready pins in reset
~~~~~~~~~~~~~~~~~~~

In A0, B0, C0 and P0 the ready registers of ``disp`` and ``pload`` are cleared
by the strip's synchronized reset, so the pins can still be high at the third
rising edge of ``clk`` after ``rst_n`` falls, where the strip is already in
reset, and a beat taken there is lost. In D0 each pin is its ready register
ANDed with the inverted synchronized reset, which rises after the second edge,
so both pins are low from the third edge on. The synchronizer's first flop
still feeds only its second, as the crossing scheme of the reset requires, and
the release is as before.

Prepared for D1
~~~~~~~~~~~~~~~

What a metal change cannot build cheaply is built into D0's base, where it
costs nothing at the pins.

The scalar unit forms a finite-clip bit in the F2I's first stage, where
saturation is known. The bit marks an F2I whose input has exponent 30, so a
magnitude of 32768 or more, and is not exactly −32768. Kept registers carry it
behind the scalar unit's execute gate down to the stage that forms
``result_overflow``, as A0 kept the F2I's rounding bits for B0. The bit has no
load in D0. ``f2i_saturate`` cannot take its place, because it is also true for
infinities and for −32768.0, and it is formed three stages before
``result_overflow``.

The return buffer computes full from its pointers. While it is full, a write
and the write pointer's advance are blocked, so a return that arrives then is
dropped and changes no entry. Only a return beyond the credits can find the
buffer full, and legal traffic is unchanged. A registered overrun pulse, set
by a dropped return, is kept beside the register map and has no load in D0,
because the buffer and the register map lie about 100 um apart in the strip.

Changes in D1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Behaviour
     - Made from
   * - 1
     - core
     - An F2I whose finite input clips, with a magnitude of 32768 or more
       other than exactly −32768, sets ``fp16_overflow`` (status bit 15) when
       its result is written, as an FP16 overflow of a lane does. NaN,
       infinite inputs and −32768.0 do not set it.
     - D0's finite-clip bit, joined into ``result_overflow`` by one spare gate
   * - 2
     - top
     - ``CLUSTER[3]``, return overrun, is set by D0's overrun pulse. It is
       sticky and cleared by writing one, and a set wins over a clear in the
       same cycle. D0 reads 0 there.
     - a spare flop and spare gates for the sticky bit, and its term in the
       register map's read data
   * - 3
     - top
     - ``ID[15:8]`` reads 0x01.
     - the revision cells

With change 1 the SoC's safety monitor sees a clipped conversion on the same
sticky flag as an FP16 overflow. The spare scan flop has no reset, so the
sticky bit of change 2 takes its reset through its D logic.

Metal ECO
~~~~~~~~~

Each change reconnects spare and revision cells with wires and vias only. Fill
in this flow is filler and decap cells, which lie in the base layers. D1
therefore adds, removes, moves, resizes or re-places no cell, fillers and decaps
included, and runs no repair that adds cells. It has an ECO script of its own,
because B0's removes and re-places the fillers and adds hold cells. A setup or
hold fix on a new path uses spare buffers and inverters only. Timing, power, IR
drop, DRC and LVS are judged as for D0.

D1's RTL is D0's with a patch of its own, and D1's netlists are proved
equivalent to that RTL. The scan chains keep their order and length. The top's
frozen-layout check sees each core as one cell, so the core's claim to a
metal-only change rests on the core's own base-layer check and on the GDS
comparison. D1's core keeps the master name ``fsc_core``.

Own figures of D0 and D1
~~~~~~~~~~~~~~~~~~~~~~~~

Beside the sign-off's figures, the project reports for D0 and D1:

- the spare inventory of each level, with the islands, the cells by kind, used
  and free, and the farthest register from a spare cell of each kind;
- the masks that D1 changes, from a comparison of D0's and D1's GDS by layer;
- the wire length of D1's new nets.
