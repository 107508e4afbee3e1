top-place-check
===============

The placed top (``make top-place``, eight threads, on the core of 129.33 um square) was held to the
specification's floorplan by ``check_floorplan`` in ``flow/top_common.tcl``, which the clock tree
stage now runs first. It reported the layout as specified:

.. list-table::
   :header-rows: 1

   * - Item
     - Found
     - Specification
   * - west column ``u_core0/2/4/6``
     - MY at x = 0, pin edge on the spine
     - mirrored, ports facing the spine
   * - east column ``u_core1/3/5/7``
     - R0 at x = 165.456 um, pin edge on the spine
     - upright, ports on the west edge
   * - core pins on the top's M4 tracks
     - all 506 of each core
     - on track
   * - south strip, channels, spine
     - 10.8, 11.07 and 36.126 um
     - at most 12, at most 12, 30 to 40 um
   * - south pins
     - west to east in the interface document's order, bit 0 west, ``clk`` in the middle
     - the same
   * - row links
     - every timed path through a core pin ends in ``u_row<r>`` of the core's row; shared buses
       (``disp_data``, ``pload_data``, ``texret_data``) come from one register per bit
     - one stage per row, shared buses up, merges down

Sixteen pins of each core carry constants (``ctl_status_clr[14:3]``, ``texret_data[7:5]``,
``sts_word[15]``) and have no timed path; they are counted, not judged.

The placer spreads the stages over more than their rows. The medians of the register heights lie in
their own rows (57.8, 205.7, 327.5 and 445.5 um), but row 0's stage reaches 262 um at its 95th
percentile and the strip's registers fill the spine up to 127 um. A trial on the earlier core outline
(125.874 x 126.09 um) with an inclusive region for each row stage's registers (spine width, row plus channel) placed them inside their rows but
left the unnamed gates of flat synthesis free, which pulled the register map and APB ends into the
channels. Worst setup slack after placement went from +187.8 ps to -595.1 ps (TNS -38,247 ps), so
the regions were dropped and the placement is kept as the placer leaves it.

The check was shown failing on a bad input: with ``u_core3`` turned MY and ``disp_data[3]`` moved to
the east end of the edge it listed three departures (row 1 cores MY and MY, 506 pins of ``u_core3``
off the spine edge, ``disp_data[4]`` west of ``disp_data[3]``) and stopped.
