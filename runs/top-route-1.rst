top-route-1
===========

Global route of the top in the layout of top-flow-1 (``7aa4b6f``), read before detailed routing as
the design review asked for the climb up the spine. Signals route on M2 to M7; over the cores the
views block M1 to M5, so only M6 and M7 pass there, between the straps of the top grid.

The first routes were short of 3,356 tracks on 1,995 gcell edges, and the rounds that followed
cleared them: the final overflow is 0, and no congestion report was written because no gcell
overflowed. The router's map of the die puts its tightest gcells at (135.7, 385.3) to (137.9, 387.6)
um, in the spine beside row 2, at 111% of what detailed routing fills with ease, and 0.2% of the die
above 100%. The wire is in the spine and the strip:

.. list-table:: Usage by layer, whole die
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - usage
     - 4.0%
     - 19.7%
     - 12.3%
     - 18.5%
     - 2.3%
     - 4.1%

The climb was counted from the route guides, as the nets whose vertical guides cross a cut in the
spine (36.126 um wide):

.. list-table:: Nets climbing the spine
   :header-rows: 1

   * - Cut
     - M3 (1,003 tracks)
     - M5 (752 tracks)
     - M7 (564 tracks)
     - Share of the tracks
   * - 2 um above the south strip
     - 239
     - 115
     - 117
     - 20%
   * - channel between rows 0 and 1
     - 353
     - 198
     - 169
     - 31%
   * - channel between rows 1 and 2
     - 343
     - 197
     - 158
     - 30%
   * - channel between rows 2 and 3
     - 339
     - 208
     - 163
     - 31%

The plan counted 835 wires on M5 and M7 at the strip's cut, 57 to 76% of a 30 to 40 um spine. The
route carries 232 on those two layers there and 367 between rows 0 and 1, because M3 is open in the
spine and takes a third of the climb, and because the placer spreads the strip's registers up the
lower spine (top-place-check), so much of the strip's own wiring climbs beside the buses. The spine
therefore holds the climb with room at 36.1 um, and the review item is settled by this route. Narrowing
the spine was not tried.

Detailed routing went from 2,337 markers in its first pass to none after five, and the second route
after the hold repair on extracted wires from 76 to none. The routed database has 0 rule markers and
0 antenna violations (the kit has no antenna rules).
