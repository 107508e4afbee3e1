Interfaces and registers
========================

This document gives everything that can be seen at the pins of ``fsc_top`` and
``fsc_core``: ports, transfer rules, the instruction word, the APB register map,
and the outcome wherever two requests meet on one address or resource. Times
are in ``clk`` cycles unless a ``pclk`` cycle is named.

Cluster ports
-------------

Every wide bus enters or leaves the south edge of ``fsc_top``. Bit 0 of each bus
is at the west end, and the buses are placed west to east in the order of this
table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``texret_valid``
     - in
     - 1
     - ``clk``
     - texture return beat
   * - ``texret_data``
     - in
     - 72
     - ``clk``
     - ``[7:0]`` tag (core number ``[7:5]``, request slot ``[4:0]``), ``[71:8]`` texel (four FP16)
   * - ``texret_credit``
     - out
     - 1
     - ``clk``
     - one pulse for each freed return-buffer entry
   * - ``texreq_valid``
     - out
     - 1
     - ``clk``
     - texture request beat
   * - ``texreq_ready``
     - in
     - 1
     - ``clk``
     - texture unit accepts
   * - ``texreq_data``
     - out
     - 80
     - ``clk``
     - ``[7:0]`` tag, ``[71:8]`` coordinates (four FP16), ``[79:72]`` texture index
   * - ``disp_valid``
     - in
     - 1
     - ``clk``
     - fragment beat
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - cluster accepts
   * - ``disp_data``
     - in
     - 128
     - ``clk``
     - fragment, see `Fragment word`_
   * - ``pload_valid``
     - in
     - 1
     - ``clk``
     - program load beat
   * - ``pload_ready``
     - out
     - 1
     - ``clk``
     - cluster accepts
   * - ``pload_data``
     - in
     - 64
     - ``clk``
     - header or data beat, see `Program load`_
   * - ``color_valid``
     - out
     - 1
     - ``clk``
     - color beat
   * - ``color_ready``
     - in
     - 1
     - ``clk``
     - tile buffer accepts
   * - ``color_data``
     - out
     - 96
     - ``clk``
     - see `Color word`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits ``[1:0]`` ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB3 response
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - 
     - core clock and its reset, active low; may be asserted at any time, sampled by a two-flop synchronizer
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - 
     - APB clock and its reset, active low; may be asserted at any time, sampled by a two-flop synchronizer
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33 each
     - 
     - chains 0 to 31 on ``clk``, chain 32 on ``pclk``

Every south-edge input is captured in a register before any logic, and every
output comes from a register. The exceptions are ``texreq_ready`` and
``color_ready``, which drive only the load enable of their output register,
because a registered copy would arrive one cycle too late to stop a second
transfer. From D0 on, ``disp_ready`` and ``pload_ready`` leave their ready
registers through a gate that the synchronized ``rst_n`` closes.

Valid and ready at the south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``disp``, ``pload``, ``texreq`` and ``color`` use valid and ready. A transfer
happens in every cycle in which both are high at the pins. The sender must hold
valid and data until the transfer. After ``rst_n`` falls, ``disp_ready`` and
``pload_ready`` are high at most at the first two rising edges of ``clk``, and a
beat taken there is lost with the other work in flight; from the third edge
they are low until every core has left reset. In A0, B0, C0 and P0 they can
also be high at the third edge, where the strip is already in reset, and a beat
taken there is lost.

Texture return credits
~~~~~~~~~~~~~~~~~~~~~~

The return buffer has 16 entries. The texture unit may send a return only while
it holds a credit, and every return uses one. ``texret_credit`` pulses once for
each entry that the cluster frees. The texture unit clears its credit count
whenever ``rst_n`` is asserted, since both sides share that reset. A return
that arrives while ``rst_n`` is asserted is dropped.

Each side synchronizes ``rst_n`` in its own way, so the two may leave reset
some cycles apart. Counting the rising edges of ``clk`` from the first one after
``rst_n`` rises, the texture unit must count every pulse from the tenth edge
on. The cluster sends its 16 initial pulses one per cycle, and the first is
sampled no earlier than the twelfth edge. Its own synchronizer may take one edge
more to resolve, so the first pulse comes at the twelfth or thirteenth edge.

A return beyond the credits is not allowed. While the cluster still owes
credits, such a return finds a free entry and is taken as usual. One that
arrives while all 16 entries are occupied overruns the buffer, with the outcome
below.

.. list-table::
   :header-rows: 1

   * - Revision
     - Return that arrives while all 16 entries are occupied
   * - A0, B0, C0, P0
     - undefined
   * - D0
     - dropped, no entry changes, and no credit pulse follows for it
   * - D1
     - as in D0, and ``CLUSTER[3]`` is set, `Revisions D0 and D1`_

Fragment word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - ``[63:0]``
     - ``attr0``
     - written to register r0 of the new thread (x in ``[15:0]``, w in ``[63:48]``)
   * - ``[95:64]``
     - ``attr1``
     - written to components x and y of r1; z and w of r1 are not written
   * - ``[107:96]``
     - ``x``
     - pixel column
   * - ``[119:108]``
     - ``y``
     - pixel row
   * - ``[127:120]``
     - ``pc``
     - program address of the first instruction

The steering index of a fragment is ``{y[0], x[1:0]}``. The steering table maps
it to a core. Fragments leave the south strip in arrival order, and each core
takes its own fragments in that order; the order between cores is free. A
fragment that its core cannot take waits in the spine stage of its core's row
and holds back later fragments for that row and the rows above; ``disp_ready``
falls once the stages and the strip's queue behind it are full.

Color word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - color, four FP16 (the emitted register)
   * - ``[75:64]``
     - ``x`` of the fragment
   * - ``[87:76]``
     - ``y`` of the fragment
   * - ``[95:88]``
     - target, the ``imm`` field of the emitting instruction

Colors of one pixel leave in dispatch order. Colors of different pixels leave in
any order.

Program load
~~~~~~~~~~~~

A load is one header beat followed by data beats.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[7:0]``
     - core mask, bit n selects ``u_core<n>``; every selected core is written
   * - ``[15:8]``
     - first address
   * - ``[23:16]``
     - count minus one (1 to 256 words)
   * - ``[24]``
     - target, 0 for the program RAM, 1 for the uniform RAM
   * - ``[63:25]``
     - reserved, ignored

For the program RAM each instruction takes two data beats, bits ``[63:0]`` first
and ``[127:64]`` second. For the uniform RAM each beat is one uniform register,
address bits ``[7:6]`` are ignored, and so is the upper-half flag on the core's
load port. Addresses increment by one and wrap. A
header with an empty core mask is consumed with its data beats and writes
nothing. The load runs alongside a workload: each program RAM write, one
instruction word of two beats, takes one issue slot of each selected core, as
the specification's section on the program RAM port describes.

Core ports
----------

``fsc_core`` is hardened once and placed eight times. Its ports are on the
spine-facing edge. Every input is registered before any logic and every output
comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine, active low
   * - ``disp_valid``, ``disp_ready``, ``disp_data[127:0]``
     - in, out, in
     - 
     - fragment link, `Fragment word`_
   * - ``texreq_valid``, ``texreq_ready``, ``texreq_data[76:0]``
     - out, in, out
     - 
     - ``[4:0]`` request slot, ``[68:5]`` coordinates, ``[76:69]`` texture index
   * - ``texret_valid``, ``texret_ready``, ``texret_data[71:0]``
     - in, out, in
     - 
     - as at the cluster pins; the core reads slot ``[4:0]`` and texel ``[71:8]``
   * - ``color_valid``, ``color_ready``, ``color_data[95:0]``
     - out, in, out
     - 
     - `Color word`_
   * - ``pload_valid``, ``pload_ready``, ``pload_data[73:0]``
     - in, out, in
     - 
     - ``[63:0]`` data, ``[64]`` upper half, ``[72:65]`` address, ``[73]`` target (1 uniform)
   * - ``ctl_window[3:0]``
     - in
     - 4
     - register window size in units of four registers, 0 means 64
   * - ``ctl_status_clr[15:0]``
     - in
     - 16
     - one-cycle write-one-to-clear pulses for ``sts_word``
   * - ``sts_word[15:0]``
     - out
     - 16
     - status word, `Core status word`_
   * - ``sts_issue``
     - out
     - 1
     - one pulse for each issued instruction
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - 
     - four scan chains

Credit links between core and spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because both sides register their inputs, the five links between a core and the
spine use ``*_ready`` as a grant: a one-cycle pulse that allows the sender one
transfer. A transfer is a cycle in which ``*_valid`` is high, and the receiver
takes every transfer. A sender must never send without a grant it has not used.
Such a transfer is a protocol error after which the receiver's buffer is
undefined, and the receiver's RTL asserts against it. The sender counts grants and clears its count while it is
in reset. The receiver holds a buffer of two entries for each link, grants two
transfers after its own reset ends, and one more each time an entry is freed.
The spine delays its first grants of ``texreq`` and ``color`` by four cycles
after its own reset ends, by when the core's pipelined reset has ended too. A
``pload`` data beat goes to every core that the header selects, so the spine
sends it only when every selected core holds a grant.

Core status word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set by
   * - 0
     - ``window_fault``
     - sticky
     - an operand, destination or send register index at or above the window size W
   * - 1
     - ``illegal``
     - sticky
     - an undefined ``vop``, ``sop`` or ``kind``, or more than one uniform operand
   * - 2
     - ``pixel_hold``
     - sticky
     - a fragment that waited for a resident thread of the same pixel
   * - 8:3
     - ``resident``
     - live
     - number of threads that are not free
   * - 14:9
     - ``tex_pending``
     - live
     - texture requests sent and not yet returned
   * - 15
     - ``fp16_overflow``
     - reserved
     - A0: reads 0
   * - 15 (B0)
     - ``fp16_overflow``
     - sticky
     - an FP16 overflow in a vector lane or scalar result that is written, `Revision B0`_
   * - 15 (D1)
     - ``fp16_overflow``
     - sticky
     - as in B0, and an F2I whose result is written and whose finite input clips (magnitude 32768 or more, other than exactly −32768), which leaves out NaN, infinities and −32768.0, `Revisions D0 and D1`_

A sticky bit is cleared by a ``ctl_status_clr`` pulse on its bit, and a set in
the same cycle wins over the clear. The core registers the clear pulses, so a
pulse at the pin in cycle t clears the bit at the edge that ends cycle t + 1,
and "the same cycle" is that cycle. Clear pulses on live bits have no effect.

Instruction word
----------------

An instruction is 128 bits. It pairs one vector operation on four FP16 lanes with
one scalar operation, and may end in a send (texture request or color). Each of
the three sources is one register read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[16:0]``
     - ``src0``
     - source 0, layout below
   * - ``[33:17]``
     - ``src1``
     - source 1
   * - ``[50:34]``
     - ``src2``
     - source 2
   * - ``[54:51]``
     - ``vop``
     - vector operation
   * - ``[60:55]``
     - ``vdst``
     - vector destination register
   * - ``[64:61]``
     - ``vmask``
     - vector write mask, bit 61 for x to bit 64 for w
   * - ``[68:65]``
     - ``sop``
     - scalar operation
   * - ``[72:69]``
     - ``sa``
     - scalar operand a: source ``[70:69]``, component ``[72:71]``
   * - ``[76:73]``
     - ``sb``
     - scalar operand b, same layout
   * - ``[80:77]``
     - ``sc``
     - scalar operand c, same layout
   * - ``[86:81]``
     - ``sdst``
     - scalar destination register
   * - ``[88:87]``
     - ``scomp``
     - scalar destination component
   * - ``[89]``
     - ``swe``
     - scalar write enable
   * - ``[91:90]``
     - ``kind``
     - 0 ALU, 1 TEX, 2 EMIT, 3 undefined
   * - ``[99:92]``
     - ``imm``
     - texture index (TEX) or color target (EMIT)
   * - ``[105:100]``
     - ``tdst``
     - destination of the texture return (TEX)
   * - ``[106]``
     - ``rnd``
     - convert rounding select, ignored in A0
   * - ``[106]`` (B0)
     - ``rnd``
     - 1 rounds F2I to nearest even, 0 truncates, `Revision B0`_
   * - ``[127:107]``
     - reserved
     - ignored

Source layout (bit offsets within the 17-bit field):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[5:0]``
     - ``reg``
     - register index
   * - ``[6]``
     - ``uni``
     - 1 reads uniform ``reg`` instead of a temporary register
   * - ``[14:7]``
     - ``swz``
     - swizzle: two bits for each lane, lane x in ``[8:7]`` to lane w in ``[14:13]``, each naming the source component (0 x, 1 y, 2 z, 3 w)
   * - ``[15]``
     - ``neg``
     - invert the sign bit
   * - ``[16]``
     - ``abs``
     - clear the sign bit (applied before ``neg``)

The modifiers act on bit 15 of each 16-bit component and on nothing else, so
they apply to integers as well. A scalar operand takes component ``comp`` of
source ``src`` after the modifiers and without the swizzle; ``src`` 3 gives +0.
A source that reads zero reads +0 before its modifiers. At most one source of an
instruction may be uniform. With two or more, the instruction sets ``illegal``,
its uniform sources after the first in the order ``src0``, ``src1``, ``src2``
read zero, and it otherwise executes.

Vector operations, lane by lane on the swizzled sources a, b and c:

.. list-table::
   :header-rows: 1

   * - ``vop``
     - Name
     - Result
   * - 0
     - NOP
     - no vector write
   * - 1
     - MAD
     - a × b + c, fused, one rounding
   * - 2
     - MUL
     - a × b, as MAD with c = −0
   * - 3
     - ADD
     - a + b, as MAD of a × 1.0 + b
   * - 4
     - MIN
     - the smaller of a and b
   * - 5
     - MAX
     - the larger of a and b
   * - 6
     - SLT
     - 1.0 if a < b, else 0.0
   * - 7
     - SGE
     - 1.0 if a ≥ b, else 0.0
   * - 8
     - SEQ
     - 1.0 if a = b, else 0.0
   * - 9
     - SNE
     - 1.0 if a ≠ b, else 0.0
   * - 10
     - MOV
     - a
   * - 11
     - SEL
     - b if a ≥ 0, else c
   * - 12 to 15
     - 
     - undefined: ``illegal`` set, no vector write

Scalar operations on operands a, b and c:

.. list-table::
   :header-rows: 1

   * - ``sop``
     - Name
     - Result
   * - 0
     - NOP
     - no scalar write
   * - 1
     - MAD
     - a × b + c, as the vector MAD
   * - 2
     - F2I
     - FP16 a to a signed 16-bit integer, truncated toward zero
   * - 2 (B0)
     - F2I
     - as A0 when ``rnd`` is 0, rounded to nearest even when ``rnd`` is 1
   * - 3
     - I2F
     - signed 16-bit integer a to FP16
   * - 4
     - RCP
     - 1 / a
   * - 5
     - RSQ
     - 1 / √a
   * - 6
     - EX2
     - 2 to the power a
   * - 7
     - LG2
     - log2 a
   * - 8
     - MOV
     - a
   * - 9 to 15
     - 
     - undefined: ``illegal`` set, no scalar write

The arithmetic, bit by bit, is given in the specification's section on
arithmetic.

Kinds. ALU does only the two operations. TEX also sends a texture request whose
coordinates are register ``src0.reg`` of the thread, read after the
instruction's own writes; the thread then sleeps until the return has been
written to register ``tdst``. EMIT also sends register ``src0.reg`` as the color
with target ``imm``, after the instruction's own writes, and ends the thread.
For TEX and EMIT, ``src0.uni`` must be 0; a uniform there sets ``illegal`` and
the send reads zero. ``kind`` 3 sets ``illegal`` and acts as ALU.

Register windows. Every register index (``reg``, ``vdst``, ``sdst``, ``tdst``)
must be below the window size W. An operand at or above W reads zero, a write to
it is dropped, and ``window_fault`` is set. The three source fields are checked
whether or not the operations use them; ``vdst`` is checked when ``vop`` is 1 to
11, ``sdst`` when ``swe`` is set and ``sop`` is 1 to 8, and ``tdst`` for TEX.
Uniform indexes are not checked. A TEX whose ``tdst`` is at or above W still
sends its request, and its return wakes the thread without a write.

APB registers
-------------

The APB slave is APB3 with wait states. At the rated clocks an access has five
wait states: ``apb_pready`` is high in the sixth ``pclk`` cycle after the setup
phase. Undefined addresses read zero and ignore writes, without error. Bits
outside a register's fields, and ``SNAPSHOT``, read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xCF5C_0020
     - ``[31:16]`` 0xCF5C, ``[15:8]`` metal revision (0x00), ``[7:0]`` THREADS
   * - 0x000 (D1)
     - ``ID``
     - RO
     - 0xCF5C_0120
     - ``[15:8]`` metal revision 0x01, the other fields as above, `Revisions D0 and D1`_
   * - 0x004
     - ``WINDOW``
     - RW
     - 4
     - ``[3:0]`` window size in units of four registers, 0 means 64
   * - 0x008
     - ``STEER``
     - RW
     - 0xFAC688
     - ``[3n+2:3n]`` core for steering index n (identity after reset)
   * - 0x00C
     - ``CLUSTER``
     - RO, W1C
     - 0
     - ``[0]`` busy (live), ``[1]`` config write dropped (sticky, write one to clear), ``[2]`` load pending (live)
   * - 0x00C (D1)
     - ``CLUSTER``
     - RO, W1C
     - 0
     - ``[2:0]`` as above, ``[3]`` return overrun (sticky, write one to clear, reads 0 before D1), `Revisions D0 and D1`_
   * - 0x010
     - ``SNAPSHOT``
     - WO
     - 
     - a write copies the cycle counter and the eight issue counters
   * - 0x014
     - ``SNAP_CYCLES``
     - RO
     - 0
     - cycle counter at the last snapshot
   * - 0x020 + 4n
     - ``STATUS<n>``
     - RO, W1C
     - 0
     - ``[15:0]`` status word of core n
   * - 0x040 + 4n
     - ``SNAP_ISSUE<n>``
     - RO
     - 0
     - issue counter of core n at the last snapshot

The cycle counter and the issue counters are 32 bits, free-running from the end
of ``rst_n`` and wrapping.

``busy`` is high from the cycle in which a fragment is taken at the ``disp``
pins until its color has been taken at the ``color`` pins. It covers every
place a fragment or its color can be: the south strip, the spine, a core's
input buffer, a resident thread, a core's color register and the color merges.
The strip counts fragments taken less colors taken, so ``busy`` is exact while
the count is not zero, and it falls eight cycles after the count reaches zero.
A thread never ends without its color, so every fragment is counted out once.
``load pending`` is high while any program load beat is in the south strip, the
spine or a core's input buffer, or a load's header still expects data beats. It
falls only after eight idle cycles, as ``busy`` does. Fragments and program loads travel in separate streams, so their order is free.
A program is loaded to addresses that no resident or waiting fragment uses, and
fragments that start in it are dispatched once ``load pending`` reads 0.

``WINDOW`` and ``STEER`` may be written only while
``busy`` is low. A write to either while ``busy`` is high has no effect and sets
``config write dropped``.

Clock crossing and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side raises a request with the address, write flag and data held, and
the ``clk`` side performs the access in one ``clk`` cycle after its two-flop
synchronizer sees the request, then raises an acknowledge that returns through
two ``pclk`` flops. ``apb_pready`` is high for one ``pclk`` cycle at the end.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - access while ``rst_n`` is asserted (as seen in ``clk``)
     - no effect, read data zero, ``apb_pslverr`` high
   * - ``rst_n`` asserted during an access
     - the access either completes with no error or has no effect with an error; it never both fails and takes effect
   * - ``presetn`` asserted during an access
     - the APB side returns to idle; an access already seen in ``clk`` completes there, and its response is dropped
   * - access in the first ``pclk`` cycle after ``presetn`` ends
     - served normally
   * - access in the first cycle after ``rst_n`` ends
     - served normally once the ``clk`` side sees ``rst_n`` released; an access seen while the synchronized ``rst_n`` is still asserted gets the error
   * - write to ``STATUS<n>`` in the cycle that sets a bit
     - the bit stays set
   * - snapshot while an instruction issues
     - the issue is counted in the snapshot if it happened in an earlier cycle

Revision B0
-----------

B0 differs from A0 in the F2I result when ``rnd`` is 1 and in bit 15 of the
status word. Ports, the APB map and every other register and bit are the same.

F2I rounding
~~~~~~~~~~~~

With ``rnd`` set, F2I rounds the input to the nearest integer, and a value
exactly halfway goes to the even neighbour. Inputs that A0 saturates or maps
to zero give the same result in both modes.

.. list-table::
   :header-rows: 1

   * - Input a
     - ``rnd`` = 0 (A0 and B0)
     - ``rnd`` = 1 (B0)
   * - 0.5, 1.5, 2.5, 3.5
     - 0, 1, 2, 3
     - 0, 2, 2, 4
   * - −0.5, −1.5, −2.5, −3.5
     - 0, −1, −2, −3
     - 0, −2, −2, −4
   * - 0.75, 1.25, −0.75, −1.25
     - 0, 1, 0, −1
     - 1, 1, −1, −1
   * - 1023.5, −1023.5
     - 1023, −1023
     - 1024, −1024
   * - 0.25, −0.25, subnormal, ±0
     - 0
     - 0
   * - 32768 and above, +inf
     - 32767
     - 32767
   * - −32768 and below, −inf
     - −32768
     - −32768
   * - NaN
     - 0
     - 0

A value with a fraction has a magnitude below 1024, so rounding never reaches
the saturation limits. The integer result has no negative zero.

Overflow flag
~~~~~~~~~~~~~

``fp16_overflow`` is set when a result that is written overflows, as the
specification's section on arithmetic defines an overflow: in a vector lane
whose mask bit is 1, or in the scalar result with ``swe`` set. A lane that the
mask leaves out, or a write that the window drops, does not set it, and neither
does an infinite result that comes from an infinite operand.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - 65504 × 2 in any written lane or in the scalar MAD
     - set at the clock edge that writes the result, so ``sts_word[15]`` is high from the next cycle
   * - ∞ × 1, RCP of zero, EX2 of +inf
     - not set
   * - overflow in a masked lane, or with ``swe`` clear, or to a destination at or above W
     - not set
   * - ``ctl_status_clr[15]`` (APB: write one to ``STATUS<n>`` bit 15)
     - cleared
   * - a clear in the cycle of a set
     - stays set, as for the other sticky bits
   * - ``rst_n``
     - cleared, and reads 0 from the first access served after ``rst_n`` ends
   * - ``presetn`` alone
     - unchanged, because the flag is in the ``clk`` domain; an access in the first ``pclk`` cycle after ``presetn`` ends reads it

Grade C0
--------

C0 has B0's function, ports, words, registers and cycle behaviour at every
pin. Only the ``clk`` period and the cluster's share of each south-edge path
change. The external delays, which belong to the SoC, stay as they are.

.. list-table::
   :header-rows: 1

   * - Clock or interface
     - A0 and B0
     - C0
   * - ``clk`` period in ``func``
     - 1.000 ns
     - 0.909 ns
   * - ``pclk`` period
     - 10 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``
   * - both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - ``texret_``, ``texreq_``: external delay, in and out
     - 350 ps
     - 350 ps
   * - ``disp_``
     - 400 ps
     - 400 ps
   * - ``pload_``
     - 450 ps
     - 450 ps
   * - ``color_``
     - 500 ps
     - 500 ps
   * - ``apb_``, on ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - every port in ``shift``
     - 4.0 ns
     - 4.0 ns
   * - core ports, each side of the core edge
     - 500 ps
     - 454.5 ps

Cycle counts at the pins are the same in every revision, among them the
credit pulses after ``rst_n``, the shortest ``rst_n`` pulse and the eight
``clk`` cycles after which ``CLUSTER`` bit 0 falls behind the last color.

Revisions D0 and D1
-------------------

D0 has P0's function, which is B0's, with the same ports, words, registers and
cycle behaviour at every pin. It differs only in a texture return that
overruns the return buffer, whose outcome the earlier revisions leave
undefined and D0 defines under `Texture return credits`_. ``ID`` reads
0xCF5C_0020 in D0, as in every earlier revision.

D1 is D0 with the three changes below. Ports, words, cycle counts and every
other register and bit are D0's.

.. list-table::
   :header-rows: 1

   * - Field
     - A0 to D0
     - D1
   * - ``ID[15:8]``, metal revision
     - 0x00, so ``ID`` reads 0xCF5C_0020
     - 0x01, so ``ID`` reads 0xCF5C_0120
   * - ``CLUSTER[3]``, return overrun
     - reads 0
     - set by a return that overruns the return buffer
   * - ``fp16_overflow``, status bit 15
     - as in B0 (A0 reads 0)
     - also set by an F2I whose finite input clips

Return overrun
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome in D1
   * - a texture return while all 16 entries of the return buffer are occupied
     - the return is dropped as in D0, and ``CLUSTER[3]`` is set
   * - write one to ``CLUSTER`` bit 3
     - cleared
   * - a clear in the cycle of a set
     - stays set
   * - ``rst_n``
     - cleared
   * - ``presetn`` alone
     - unchanged, because the bit is in the ``clk`` domain

F2I clip
~~~~~~~~

In D1 ``fp16_overflow`` is also set by an F2I that clips a finite input, when
its result is written. It is set, cleared and reset as under `Overflow flag`_,
and an F2I with ``swe`` clear or with a destination at or above W does not set
it. The integer results are B0's for both values of ``rnd``, and ``rnd`` does
not change which inputs set the flag.

.. list-table::
   :header-rows: 1

   * - F2I input a
     - Result
     - ``fp16_overflow`` in D1
   * - 32768 to 65504
     - 32767
     - set
   * - −32800 to −65504
     - −32768
     - set
   * - −32768.0
     - −32768
     - not set, because the conversion is exact
   * - magnitude of 32752 or less
     - as in B0
     - not set
   * - +inf, −inf
     - 32767, −32768
     - not set
   * - NaN
     - 0
     - not set

Meeting points inside a core
----------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - bank write port
     - ALU vector write, ALU scalar write, texture return, dispatch
     - each has its own cycle: for bank b, vector results in cycles ≡ b+3 (mod 4), scalar results in cycles ≡ b, returns and dispatch in cycles ≡ b+1 and b+2; a return goes before a dispatch in the same cycle
   * - bank read port
     - three source reads of an issued instruction, send reads
     - sources in cycles 3 to 5 after the pick; sends use the fourth cycle, ≡ b+2 (mod 4)
   * - program RAM port
     - program load write, fetch
     - a load write cancels the pick of the cycle before it; the thread stays ready and the round-robin pointer holds
   * - uniform RAM
     - uniform load write, operand read of the same address in the same cycle
     - the read returns the old value
   * - thread context
     - fragment with the pixel of a resident thread
     - the fragment waits until that thread has ended; ``pixel_hold`` is set
   * - free contexts
     - fragment with no free context
     - the fragment waits; dispatch never refuses a fragment
   * - texture returns
     - returns in any order
     - each goes to the thread of its slot; order is free
   * - color port
     - two threads ready to send
     - order is free between different pixels
