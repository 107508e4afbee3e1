d0-flow-1
=========

D0's layout rounds, on P0's floorplan, clock gates and tree with D0's five patches and its spare
islands. Each core round was judged by the sign-off's power check (``--only power``) or a whole
sign-off; the figures are the sign-off's at TT on the whole workload unless a row says otherwise.
P0's core, for comparison, has 12.97 mW of cells (core-p0-2).

Core rounds
-----------

.. list-table::
   :header-rows: 1

   * - Round
     - Islands
     - Downsizing
     - Cells, mW
     - Clock, mW
     - Farthest register from an island
     - Setup, SS
   * - 1
     - 6 by 6 grid, 28 placed (eight grid points fall on SRAMs)
     - the router's power recovery at a 10 ps margin
     - no change from the recovery (see d0-trials)
     -
     -
     -
   * - 2 (core-d0-1)
     - as round 1
     - own, one drive down where the slack exceeds 55 ps, to a 15 ps floor
     - 12.869
     - 2.825
     - 19.5 um
     - +22.0 ps
   * - 3
     - 7 by 7 grid
     - as round 2
     - 13.117, over the goal
     -
     - 18.4 um
     -
   * - 4, trial
     - round 2's grid and ten more at the points of the rows farthest from any island
     - as round 2
     - 13.136, over the goal
     - 3.037
     - 19.1 um
     -
   * - 5 (core-d0-2)
     - as round 4, each island in the row piece that moves it least
     - as round 2
     - 12.947
     - 2.761
     - 15.7 um
     - +26.1 ps
   * - 6, trial
     - as round 5
     - to an 8 ps floor
     - 12.947
     - 2.761
     -
     -

Round 3's figures are those of a sign-off power run in an earlier session whose report was not
kept. The farthest-register figures of rounds 2 to 6 are straight lines from a register to the
centre of its nearest island, read from each routed DEF by the spare inventory.

The grid alone leaves the registers beside the SRAMs far from any island, because a grid point on
a macro moves to the nearest free row and is dropped when that lands beside another island. Round
4 added islands where the rows were farthest from one, but the island placement took the first row
within 10 um that had room, and rows are cut at the macros, so two islands landed 19 um from their
points, across an SRAM. Round 5 takes the row piece that moves the island least. Its 38 islands
(494 cells) put every register within 15.7 um of an island, against the specification's "about
15 um". Round 5 is D0's core.

Downsizing finds about 1,200 cells a round with slack to spare and a smaller size (1,103 in round
2, 1,193 in round 5, 1,208 in round 6). Lowering the floor from 15 ps to 8 ps added 15 cells and
saved nothing measurable, so the floor stays at 15 ps. The router's own power recovery gave 0.10
mW in one trial and nothing in two others (d0-trials).

The cells' power moved by up to 0.27 mW between layouts of the same netlist with 28 or 38 islands,
far more than the islands' own cells (about 2.7 uW an island with its flop's clock buffer). The
clock tree alone moved by 0.28 mW (2.76 to 3.04 mW). Round 5's split is clock 2.76 mW, flops 5.95
mW and other logic 4.24 mW. The aim of 12.8 mW is missed in every round and stays open; the goal
of 13.0 mW is met by 0.053 mW.

Round 5 in core-d0-2: SIGNOFF PASS, 29 checks, setup +26.1 ps at SS
(``u_dispatch.write_second_q`` to bank 3's write data), hold +7.3 ps at FF, utilization 48.76%,
IR drop 0.54% (VDD) and 0.40% (VSS), port skew at most 26.4 ps, mutants 28 of 30 and 19 of 20.

Top rounds
----------

Each top round ran on the core of the round named, and is judged here by the flow's figures at SS,
which read about 12 ps kinder than the sign-off's at the port paths (gap-1).

.. list-table::
   :header-rows: 1

   * - Round
     - Core
     - Change
     - Global routes, repaired
     - Final, worst
     - ``color_ready``, worst end
   * - A
     - core round 2
     - P0's top with two islands beside each row and seven in the strip
     - -16.4 ps
     - +45.7 ps, ``scan_out[27]``
     - +53.3 ps, the color entry's skid gate
   * - B
     - core round 5
     - the top's islands placed by least move, as the core's
     - -12.2 ps
     - -12.3 ps, ``color_ready`` into the main gate
     - -12.3 ps
   * - C
     - core round 5
     - as B, delay cells kept to hold repair on the global routes
     - -24.8 ps, stopped
     -
     -
   * - D
     - core round 5
     - the top's islands by first fit, as in A
     - -47.1 ps, stopped
     -
     - -27.6 ps on the global routes
   * - E
     - core round 5
     - as D, the clk chains ending in the strip
     - +34.5 ps
     - +66.9 ps, a return buffer pointer into row 0's return stage
     - +81.2 ps in the flow, +78.6 ps in the sign-off, into the main gate

In round B the repairs on the global routes resized the ``color_ready`` pin buffer to a delay cell
(``HB2xp67``, 79.6 ps), which the route stage frees for hold repair during those repairs; the pin
then reaches the color entry's gates, whose enable needs 71 ps of setup, 12.3 ps late. Round C
kept the delay cells to hold repair alone, but the setup repair that ran before hold repair was
then undone by it (-24.8 ps), so that change was dropped.

Rounds D and B share their worst ends before the repair: the func bound on the scan outputs of the
chains that end in row 3, 500 um from their pins (-112.8 ps after the tree stage, against -48.6 ps
in P0). Two of those chains ended on the spare flop of the island beside row 3 (``spare_06_dff_0``,
``spare_07_dff_0``), an x1 flop that repair leaves alone. P0 has the same chain ends and repairs
them. Round E ends each clk chain on the strip flop nearest its ``scan_out`` pin, which C0 uses
for its own port bound, so the climb becomes a hop inside the chain that only shift times. The
repair was then free for the strip, and the top met its flow timing with +66.9 ps.

Spine-to-core skew
------------------

Round E misses the project's own limit of 30 ps on the spine-to-core skew at SS (``make
d0-top-flat``, flat timing of both netlists):

.. list-table::
   :header-rows: 1

   * - Round
     - Spine stages less port registers, SS
     - Worst link, SS
     - Spine stages less port registers, FF
     - Worst link, FF
   * - E
     - +19.5 to +27.9 ps
     - 39.3 ps (core 3), six misses
     - -3.2 to +8.4 ps
     - -19.8 ps
   * - F, trial
     - -19.2 to +1.6 ps
     - 47.7 ps (core 1), twelve misses
     - -20.5 to -13.8 ps
     - -36.8 ps

The top's tree stage pushes each branch to one time at SS, and takes a core's port registers to
be its clock pin's arrival plus the middle of the core view's shortest and longest clock tree
paths. D0's core view has 253.6 to 371.0 ps there at SS (P0 237.0 to 301.8 ps), and its port
registers average 283.9 ps on the routed core with an ideal clock input, 28 ps below the middle.
Round F measured the port registers on the routed core at each corner and aimed the branches at
them. The means came within 20 ps at SS, but the FF corner moved 15 to 20 ps the other way, and
the worst links grew, because the core's own port registers spread by 26.4 ps at SS in core-d0-2
(``u_send.u_sender.valid_q`` the latest), which leaves little of the 30 ps for the top. Round F's
change was taken back, and round E is D0's top. The skew stays open: the next attempt is on the
core's tree, to bring its port registers together.

Round E in top-d0-2: SIGNOFF PASS, 30 checks, setup +74.4 ps at SS (``u_row0.issue_q[2]`` into the
register map's issue counts), ``color_ready`` into the color entry's main gate +78.6 ps, hold +10.5
ps, IR drop 0.71%, power 306.59 mW with 6.98 mW in the top's own cells, mutants 30 of 30 and 20 of
20, frozen against A0 passing. An earlier whole run on the same layout (top-d0-1) was stopped after
26 passed checks, once flat timing had found the skew miss.

Sign-off excerpts, core-d0-2 and top-d0-2::

    PASS  frozen       4 of 4 items passed, 180 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  power        3 of 3 items passed, 841 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1374 s
    SIGNOFF PASS fsc_core-d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 247 s
    PASS  frozen       4 of 4 items passed, 255 s
    PASS  power        4 of 4 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1440 s
    PASS  mutants      2 of 2 items passed, 2519 s
    PASS  drc          3 of 3 items passed, 3794 s
    SIGNOFF PASS fsc_top-d0: 30 passed; not applicable: antenna, rebuilt, faults, record
