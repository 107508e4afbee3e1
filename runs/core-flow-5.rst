core-flow-5
===========

The core's layout of the frozen RTL (``f2dbf94``) at ``17ab346``, with the overflow registers that
revision B0 needs kept through synthesis, on the outline of the specification's Final outlines
(core 127.224 x 127.440 um). It is the layout that core-signoff-5 judged, and the run that the
README cites for the core's global-route overflow, SLVT share, scan chains and F2I reserve.

The build was not kept. The lines below come from a rebuild from a clean ``build/`` at ``b5d7df1``
(flow, constraints and RTL unchanged since), whose GDS is byte-identical to the one that
core-signoff-5 judged (sha256 ``35ba5a30...``), so its reports are those of this run.

Global route (``build/fsc_core/5_route.log``)::

    [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 5 edges short of tracks.
    route: global route overflow 0

The first line is the router's count after its first pass; the flow's own line after the repair
passes reads 0.

Stage slacks (``reports/*.corners.rpt``)::

    6_final: corner slow setup 50.3 setup_tns 0.0 setup_failing 0 hold 19.1 hold_tns 0.0 hold_failing 0
    6_final: corner fast setup 326.3 setup_tns 0.0 setup_failing 0 hold 8.9 hold_tns 0.0 hold_failing 0

SLVT share (``python3 scripts/check_vt.py build/fsc_core/6_final.v``)::

    PASS  vt/slvt: 841 of 30448 cells SLVT, 2.8% (at most 35.0); LVT 2185, RVT 27422

Scan chains (``make scan-shift-core``, ``build/checks/scan_shift/fsc_core/chains.txt``)::

    # chain 0 length 1774 inversion 0 clock clk ...
    # chain 1 length 1775 inversion 1 clock clk ...
    # chain 2 length 1775 inversion 1 clock clk ...
    # chain 3 length 1775 inversion 1 clock clk ...
    PASS  scan_shift: 4 chains, 7099 flops, 7611 bits compared, 0 chains failing

F2I reserve (``make f2i-reserve``)::

    PASS  f2i_reserve/kept: all 27 kept registers are in the netlist
          final stage to result  16 endpoints, worst  544.3 ps at u_scalar.result[1]$_DFF_P_/D
    PASS  f2i_reserve: worst setup slack 544.3 ps, at least the 250 ps reserve (slow corner, func)

Not run on this layout: the top's flat timing, which belongs to top-flow-3.
