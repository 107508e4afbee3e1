reset-ready-1
=============

The ready pins of the south strip while ``rst_n`` is asserted, before and after D0's patch
``eco/d0/6_reset_ready.patch``, with the top bench test ``reset_ready`` that
``eco/d0/7_reset_ready_bench.patch`` adds (``tb/fsc_top_d0_tests.svh``). The sign-off allows twelve
bench runs, so the test runs after ``reset_core`` in the same run (``+test=reset_core
+then=reset_ready``), from a reset of both domains, in D0's and D1's bench lists. D1 takes both
patches with D0's others, and D1's bench patch now applies to D0's bench without offset.

The fault
---------

Counting the rising edges of ``clk`` from the first after ``rst_n`` falls, the reset synchronizer's
first flop takes the assertion at edge 1 and its second at edge 2, and the strip's registers take
the synchronized reset at edge 3. ``fsc_pin_input`` cleared its ready register with that same
reset, so ``disp_ready`` and ``pload_ready`` were still high before edge 3 and a beat offered there
was transferred at the pins into a strip in reset, and lost.

The mend
--------

The pin shows the ready register ANDed with the inverted synchronized reset. The reset rises just
after edge 2, so the pins are low at edge 3 and later while ``rst_n`` is low; at edges 1 and 2 they
may be high, and a beat taken there is lost with the other work in flight, as the interface says.
Clearing the ready register from the synchronizer's first flop would also have lowered the pins
at edge 3, but the first flop would then feed logic besides the second flop, which the crossing
scheme of ``rst_n`` (``reset``: the raw reset reaches only two-flop chains whose first flop feeds
the next and nothing else) does not allow. The release is unchanged: the ready register stays
cleared until every core has left reset, as before.

Other ready and grant registers were read for the same fault. Inside the cluster the synchronized
reset climbs the spine one register a row, and each core registers it once more, so on every link
the sender is in reset no later than one edge after the receiver, and no transfer outlives the
reset. ``texret`` runs on credits, which the texture unit clears with the same ``rst_n``.
``apb_pready`` only completes an access that the ``clk`` side has already served, and the register
map's access is gated by the same synchronized ``rst_n`` that resets it. None of these was changed.

The test
--------

``reset_ready`` loads phase 0 of the ``reset_core`` case, offers its fragments together with a
second copy of the program load, so that ``disp_valid`` and ``pload_valid`` stay high, and waits
for an edge at which both ports take a beat. It then drops ``rst_n`` at 10, 30, 50, 70 and 90% of
the ``clk`` period after that edge, holds it low for 12 edges, and fails if either ready pin is
high at edge 3 or later (the pins are read at the falling edge before each rising edge). After each
release it waits for both readies, checks the 16 return credits, and runs phase 1 in full with its
colors, status words, credits and issue counts checked.

.. list-table::
   :header-rows: 1

   * - Sources
     - Run
     - Result
   * - D0 without ``6_reset_ready.patch``
     - simulator, ``+test=reset_ready``, and ``+test=reset_core +then=reset_ready``
     - BENCH FAIL (6 errors) in each: ``pload_ready`` high at edge 3 at 10, 30, 50 and 90%,
       ``disp_ready`` at 70 and 90%
   * - D0
     - simulator, ``+test=reset_ready``, and ``+test=reset_core +then=reset_ready``
     - BENCH PASS in each; both pins low from edge 3 at every phase, high again from edge 17
       after the release
   * - D0
     - simulator, ``workload``, ``reset_core``, ``reset_apb``, ``pload``, ``apb``, ``backpressure``
     - BENCH PASS each
   * - D1
     - simulator, ``reset_ready``, ``reset_core +then=reset_ready`` and ``apb +then=d1``
     - BENCH PASS each
   * - D0, and D0 without the mend
     - Verilator 5.046 (``--binary --timing``), ``+test=reset_ready``
     - BENCH PASS, and BENCH FAIL (6 errors, all at edge 3)

The failing run's lines, for the record::

    ERROR 499000 cycle 498 test=reset_ready: pload_ready 1 at edge 3 after rst_n fell 10% into the clk cycle
    ERROR 3539000 cycle 3538 test=reset_ready: pload_ready 1 at edge 3 after rst_n fell 30% into the clk cycle
    ERROR 6559000 cycle 6558 test=reset_ready: pload_ready 1 at edge 3 after rst_n fell 50% into the clk cycle
    ERROR 9610000 cycle 9609 test=reset_ready: disp_ready 1 at edge 3 after rst_n fell 70% into the clk cycle
    ERROR 12629000 cycle 12628 test=reset_ready: disp_ready 1 at edge 3 after rst_n fell 90% into the clk cycle
    ERROR 12629000 cycle 12628 test=reset_ready: pload_ready 1 at edge 3 after rst_n fell 90% into the clk cycle
    BENCH FAIL (6 errors)

In steady flow each ready pin toggles, because the fill count includes the pin's own ready, so
before the mend a given pin is high at edge 3 only at some phases; both pins were caught over the
five phases. The sign-off's bench check runs the test on D0's and D1's RTL and netlists in the
top runs (top-d0-4, top-d1-2).

Found on the way, not changed: the bench's ``finish_run`` always ends with ``$finish``, so a
failing run of the top bench exits 0, and ``make sim-top`` and ``make sim-core``, which go by the
simulator's exit status, report a failing run as passing; the sign-off reads the last line
(BENCH PASS) and is not affected. The bench's own reset checks start only after 6 cycles of
``rst_n`` low, so edges 3 to 6 were not checked before this test.
