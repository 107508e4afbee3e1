handoff-5
=========

A0's, B0's and C0's hand-off sets after the changes that P0 shares with them: the grade rules in
``eco/grade.mk`` (``242c87a``) and the core's clock tree stage, whose SRAM handling learned the
gated SRAMs of P0 in two steps (``0471883``, then ``b5209d5``). Each tree change alters the input
hash of every later stage, so the working build redid A0's core from its tree stage, A0's top from
synthesis, B0's ECO and top and C0's core and top, with every hand-off view. A0's, B0's and C0's
code path through the tree stage issues the same commands in the same order as before, and the
rebuilt layouts had to show it.

.. list-table::
   :header-rows: 1

   * - Run
     - After
     - Rebuild
     - Comparison (``make handoff-compare``)
   * - handoff-5
     - ``242c87a`` and ``0471883``
     - 16 min 42 s, stopped at C0's core parasitics; then ``make handoff`` 8 min 26 s
     - A0 and B0: 36 files equal release 1.0's; C0: 18 files equal release 1.1's
   * - handoff-6
     - ``b5209d5`` and ``1077071``
     - 17 min 7 s, then ``make handoff`` 13 s
     - A0 and B0: 36 files equal release 1.0's; C0: 18 files equal release 1.1's

The first make of handoff-5 stopped after C0's core views and constraints: the extraction of
C0's hand-off parasitics left no output file for the step that clears its date line. The rerun
overwrote the extraction's log, so its cause was not found. Other make runs shared the build
folder at the time (P0's layout and checks). ``make handoff`` then redid C0's core from its
routing stage and C0's top from synthesis, and every file came out equal to release 1.1's. The
full chain of handoff-6 ran without a stop.

Before handoff-5, ten files of each of A0's, B0's and C0's cores (stream, abstract, three timing
views, netlist, final DEF, parasitics and both stand-alone constraints) were copied aside. After
handoff-6 all 30 were byte-identical to the copies. ``make -n``
on the C0 targets and a recomputation of C0's 16 stage stamps showed that the grade rules change
no stage input of C0 but the tree stage's script. The C0 source tree's checksum list was unchanged
by ``make c0-src``.
