size-1
======

The size check of every core configuration after the core limits took ``cells = 26000`` from the
specification's lock (``f71517e``). The bar is 1.5 times that figure, 39,000 cells, buffers and tie
cells aside. A0, B0, C0 and P0 ran ``signoff run signoff/NAME.toml --only size`` on their
synthesized netlists in the working build at ``bf9acbe`` (verdict SIGNOFF PARTIAL, the other checks
left out); D0 and D1 ran it within their whole sign-off runs (core-d0-3, core-d1-2).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Netlist
     - Cells counted
     - Netlist cells
     - Registers
     - Result
   * - ``fsc_core``
     - A0's synthesis
     - 26,028
     - 26,035
     - 7,099
     - pass
   * - ``fsc_core-b0``
     - B0's synthesis
     - 26,147
     - 26,153
     - 7,100
     - pass
   * - ``fsc_core-c0``
     - C0's synthesis
     - 26,170
     - 26,176
     - 7,100
     - pass
   * - ``fsc_core-p0``
     - P0's synthesis
     - 26,158
     - 26,164
     - 7,107
     - pass
   * - ``fsc_core-d0``
     - D0's synthesis
     - 26,086
     - 26,092
     - 7,110
     - pass (core-d0-3)
   * - ``fsc_core-d1``
     - D1's synthesis
     - 26,070
     - 26,076
     - 7,110
     - pass (core-d1-2)

The check's line for A0 reads "26028 cells (at most 39000), buffers and ties aside; 26000
planned". Every netlist was synthesized from its committed sources in this build; A0's, B0's, C0's
and P0's hand-off files from the same build equal their releases' (handoff-8).
