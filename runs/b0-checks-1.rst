b0-checks-1
===========

The project's own checks on revision B0, on the fourth ECO round of core-eco-1 (135 cells added,
the flag's pin buffered), built in the working checkout at ``7f6386c`` by ``make b0-gds b0-views
b0-top-gds b0-top-views`` and checked by ``make -k b0-scan-shift b0-top-scan-shift b0-four-state
b0-f2i-slack b0-vt b0-top-flat``. The hand-off constraints check of B0 (``make b0-handoff-sdc``) ran after the B0
sign-off runs core-b0-6 and top-b0-3, whose slacks it reads.

Scan shift, with the new flop in core chain 3, one flop longer than in A0::

    # chain 3 length 1776 inversion 0 clock clk first u_dispatch...
    PASS  scan_shift: 4 chains, 7100 flops, 7612 bits compared, 0 chains failing
    PASS  scan_shift: 33 chains, 66894 flops, 71118 bits compared, 0 chains failing

The chain's inversion changes from 1 to 0, since the new scan flop has only an inverted output. The
top's chains hold eight flops more, one in each core.

Four-state outputs after the shortest resets, on B0's RTL of both levels and the B0 core's netlist::

    PASS  four_state: 3 runs, 0 samples with an unknown bit, 0 outputs or read counts failing

F2I final stage at the slow corner in ``func``, on the B0 core's netlist and parasitics. B0 spends
A0's reserve on the rounding, so the check asks only for positive slack here::

    PASS  f2i_reserve/kept: all 27 kept registers are in the netlist
          final stage to result  16 endpoints, worst  156.4 ps at u_scalar.result[9]$_DFF_P_/D from u_scalar.final_rnd$_DFF_P_/QN
    PASS  f2i_reserve: worst setup slack 156.4 ps, at least the 0 ps reserve (slow corner, func)

SLVT share of the routed B0 core::

    PASS  vt/slvt: 842 of 30581 cells SLVT, 2.8% (at most 35.0); LVT 2184, RVT 27555

Flat timing of the B0 cluster, A0's top with the B0 core's netlist and parasitics in each place::

    func slow setup: worst 211.3 ps, total 0.0 ps, 0 ends failing
    func fast hold: worst 8.8 ps, total 0.0 ps, 0 ends failing
    shift slow setup: worst 5214.0 ps, total 0.0 ps, 0 ends failing
    shift fast hold: worst 8.8 ps, total 0.0 ps, 0 ends failing

The largest spine-to-core skew is 17.6 ps in both modes (A0: 17.7 ps), at most 30 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - A0 (signoff-a0-1)
     - B0
   * - core scan chains
     - 1,774, 1,775, 1,775, 1,775
     - 1,774, 1,775, 1,775, 1,776
   * - F2I final stage, setup at SS
     - 544.3 ps
     - 156.4 ps
   * - SLVT share of the routed core
     - 2.8% (841 of 30,448)
     - 2.8% (842 of 30,581)
   * - flat timing, worst hold at FF
     - 8.9 ps
     - 8.8 ps
   * - spine-to-core skew
     - 17.7 ps
     - 17.6 ps

Hand-off constraints of B0, each stand-alone file in a fresh timing session on the B0 hand-off
netlist and parasitics, against core-b0-6 and top-b0-3::

    PASS  fsc_core/hold/func/SS: signed off 21.42 ps, stand-alone 23.74 ps, difference +2.32 ps (tolerance 5 ps)
    12 of 12 figures within 5 ps of the sign-off      (fsc_core)
    12 of 12 figures within 5 ps of the sign-off      (fsc_top)

An earlier pass of the same checks on the third ECO round (134 cells, no pin buffer) gave the same
results except the SLVT count (30,580 cells) and a flat hold of 8.7 ps at FF.
