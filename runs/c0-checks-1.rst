c0-checks-1
===========

The project's own checks on grade C0 (``make c0-checks``) in the working build. All but the top's
hand-off constraints ran at ``bc95262``, on the layouts of c0-flow-2 as first routed; the top's
hand-off constraints ran at ``97f10c0`` on the top that top-c0-2 judged, after its repairs had
released ``test_mode``, which made one inverter SLVT. Every check passed. Release-2 ran all of
them again on the final layouts.

Scan shift through every chain of both levels, from unknown registers::

    PASS  scan_shift: 4 chains, 7100 flops, 7612 bits compared, 0 chains failing
    PASS  scan_shift: 33 chains, 66893 flops, 71117 bits compared, 0 chains failing

The top's ``clk`` chains are 2,086 or 2,087 flops long and each ends on an output register of the
strip's color entry, beside the scan pins, for example::

    # chain 24 length 2086 inversion 0 clock clk first u_core6/scan_chain 0 last u_strip.u_color_out.main_data_q[40]$_DFF_P_

Four-state outputs after the shortest resets, on both RTLs and the core's final netlist::

    PASS  four_state: 3 runs, 0 samples with an unknown bit, 0 outputs or read counts failing

The F2I final stage, which C0 synthesizes with B0's rounding, needs only positive slack, as in B0::

    PASS  f2i_reserve/kept: all 27 kept registers are in the netlist
          final stage to result  16 endpoints, worst  185.4 ps at u_scalar.result[9]$_DFF_P_/D from u_scalar.final_sign$_DFF_P_/QN
    PASS  f2i_reserve: worst setup slack 185.4 ps, at least the 0 ps reserve (slow corner, func)

SLVT share of both final netlists::

    PASS  vt/slvt: 978 of 31010 cells SLVT, 3.2% (at most 35.0); LVT 2537, RVT 27495
    PASS  vt/slvt: 551 of 36311 cells SLVT, 1.5% (at most 35.0); LVT 2709, RVT 33051

Flat timing of the cluster, both levels' final netlists and parasitics, at 0.909 ns::

    func slow setup: worst 26.7 ps, total 0.0 ps, 0 ends failing
    func fast hold: worst 9.0 ps, total 0.0 ps, 0 ends failing
    shift slow setup: worst 5263.3 ps, total 0.0 ps, 0 ends failing
    shift fast hold: worst 9.0 ps, total 0.0 ps, 0 ends failing

The largest spine-to-core skew is 21.6 ps, at core 7 and the slow corner, against the limit of
30 ps::

    func slow u_core7: 781 links (1 more into clock gates), spine stage at 495.6 ps, port registers
    at 481.2 ps, worst skew -21.6 ps (u_row3.u_disp.u_stage.main_data_q[38]$_DFF_P_/CLK to
    u_core7/disp_data_q[38]$_DFF_P_/CLK)

Since the flat timing check now takes the worst slack over every path group (``c169480``), it was
run once on a bad input: the same layouts with ``CLK_PERIOD=850``, 59 ps short of the design's
period. It failed as it must::

    flat timing: func slow setup: worst -32.3 ps, total -9342.0 ps, 925 ends failing
    Error: flat_timing.tcl, 182 flat timing: 1 misses: slow setup -32.289062 ps

Hand-off constraints of the core against core-c0-2, all 12 figures within 1.9 ps::

    PASS  fsc_core/setup/func/SS: signed off 33.33 ps, stand-alone 33.33 ps, difference +0.00 ps (tolerance 5 ps)
    PASS  fsc_core/hold/func/FF: signed off 8.23 ps, stand-alone 8.23 ps, difference +0.00 ps (tolerance 5 ps)
    PASS  fsc_core/setup/shift/SS: signed off 4695.48 ps, stand-alone 4697.33 ps, difference +1.84 ps (tolerance 5 ps)

Hand-off constraints of the top against top-c0-2, all 12 figures within 1.6 ps::

    PASS  fsc_top/setup/func/SS: signed off 17.26 ps, stand-alone 18.79 ps, difference +1.53 ps (tolerance 5 ps)
    PASS  fsc_top/hold/func/FF: signed off 8.02 ps, stand-alone 8.02 ps, difference +0.00 ps (tolerance 5 ps)
    12 of 12 figures within 5 ps of the sign-off
