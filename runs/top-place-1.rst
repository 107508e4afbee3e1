top-place-1
===========

The first synthesis and global placement of ``fsc_top`` with the eight cores as hard blocks from
the placed core's abstract and timing views (flow at ``1c20942``, ideal clocks, slow corner).

Synthesis gave 25,023 cells and 10,084 registers of the top's own: 2,482 in the south strip,
1,360 to 1,870 in each spine row and 637 in the register map. This is twice the plan's estimate of
12,000 cells (the locked plan allows 24,000, and synthesis may hold 1.5 times that). The spine
rows hold a two-entry receive buffer for each core's texture request and color and a skid entry
for each bus, so the registers dominate.

The die was 287.874 x 545.130 um with a 36.126 um spine, 9.99 um channels and a 10.8 um south
strip, grid to M7. Placement of 29,686 cells met the clock: WNS 0, TNS 0, worst slack +93.5 ps (a
scan output from row 3 in func), then +141 ps from the reset synchronizer to the color output
stage. The 33 chains were stitched: each clk chain is one core chain and 311 or 312 top flops, the
pclk chain 113 flops. The early sign-off run on the synthesized netlist passed.
