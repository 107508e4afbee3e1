core-route-access
=================

The first route of the core ran on the trial tree of core-cts-trials. Global routing converged,
and timing on the global routes was close to met, so detailed routing was started.

::

    [INFO GRT-9038] Overflow of the first routes: 5784 tracks on 4381 gcell edges, 4381 edges short of tracks.
    Total          2027438        379276           18.71%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (71.8, 26.2) (74.1, 28.5) um: 117% of what detailed routing can fill; 1.8% of the die is above 100%.
    [ERROR DRT-0073] No access point for u_bank3.u_macro/rdata_out[0] (fakeregfile_128x64). 1294 pins have none

Every signal pin of the kit's SRAMs is a 24 nm M4 square whose centre lies 12 nm past a multiple
of 48 nm of the macro's height. The M4 tracks lie 12 nm past each multiple of 48 nm of the die, so
the pins meet a track only when the macro's origin is a multiple of 48 nm. The floorplan had placed
the banks at y = 29.430 and 63.030 um and the uniform RAM on the core's edge at 1.080 um, 6 nm and
24 nm off the track grid, and the router found no way into any SRAM pin.

The floorplan now snaps each SRAM origin to the M4 pitch: down for the banks and the program RAM,
up for the uniform RAM, which therefore stands 24 nm above the core's lower edge. With that change
the same flow routed with no marker (core-flow-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (core-flow-1)
   * - SRAM pins without access point
     - 1,294
     - 0
   * - global route overflow
     - 0
     - 0
   * - detailed route markers
     - route stopped
     - 0

Timing on the repaired global routes was 17.7 ps of setup at the slow corner and 10.4 ps of hold at
the fast corner.
