top-flow-3
==========

The top's layout of the frozen RTL (``f2dbf94``: busy by fragment count, first texture credit held)
at ``b1ea68d``, on the routed core of core-flow-5. It is the layout that top-signoff-5 judged, and
the run that the README cites for the top's global-route overflow, SLVT share, scan chains, flat
timing and spine-to-core skew.

The build was not kept. The lines below come from a rebuild from a clean ``build/`` at ``b5d7df1``,
whose GDS is byte-identical to the one that top-signoff-5 judged (sha256 ``304dcc8f...``), followed
by ``make top-flat`` and ``make checks``.

Global route (``build/fsc_top/5_route.log``)::

    [INFO GRT-9038] Overflow of the first routes: 1086 tracks on 572 gcell edges, 572 edges short of tracks.
    route: global route overflow 0

Stage slacks (``reports/6_final*.corners.rpt``)::

    6_final: corner slow setup 211.3 setup_tns 0.0 setup_failing 0 hold 34.9 hold_tns 0.0 hold_failing 0
    6_final: corner fast setup 547.6 setup_tns 0.0 setup_failing 0 hold 15.8 hold_tns 0.0 hold_failing 0

SLVT share (``scripts/check_vt.py`` on the synthesized and the final netlist)::

    PASS  vt/slvt: 251 of 24849 cells SLVT, 1.0% (at most 35.0); LVT 278, RVT 24320
    PASS  vt/slvt: 606 of 36415 cells SLVT, 1.7% (at most 35.0); LVT 1877, RVT 33932

Flat timing of both levels from their final netlists and parasitics (``make top-flat``)::

    func slow setup: worst 211.3 ps, total 0.0 ps, 0 ends failing
    func slow hold: worst 34.9 ps, total 0.0 ps, 0 ends failing
    func fast setup: worst 540.5 ps, total 0.0 ps, 0 ends failing
    func fast hold: worst 8.9 ps, total 0.0 ps, 0 ends failing
    shift slow setup: worst 5214.1 ps, total 0.0 ps, 0 ends failing
    shift slow hold: worst 34.9 ps, total 0.0 ps, 0 ends failing
    shift fast setup: worst 5540.5 ps, total 0.0 ps, 0 ends failing
    shift fast hold: worst 8.9 ps, total 0.0 ps, 0 ends failing

The largest spine-to-core skew of the 16 core and corner lines of ``reports/flat_func.rpt`` (the
shift report gives the same) is at core 6 and the slow corner::

    func slow u_core6: 778 links (3 more into clock gates), spine stage at 487.2 ps, port registers
    at 475.8 ps, worst skew 17.7 ps (u_core6/u_texture.u_sender.valid_q$_SDFF_PP0_/CLK to
    u_row3.u_texreq.g_core[0].u_receiver.u_fifo.g_entry[0].data_q[18]$_DFF_P_/CLK)

Scan chains (``make scan-shift-top``)::

    # chain 0 length 2085 inversion 1 clock clk first u_core0/scan_chain 0 ...
    # chain 32 length 113 inversion 1 clock pclk first u_apb_slave.pwdata_q[6]$_DFF_P_ ...
    PASS  scan_shift: 33 chains, 66886 flops, 71110 bits compared, 0 chains failing

The 32 ``clk`` chains run through the cores' four chains each and end in the strip and spine; the
``pclk`` chain holds the APB side.
