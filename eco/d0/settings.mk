# revision D0: the functional clock in ps, and A0's core outline (width and height in um), which keeps
# every macro and pin where A0 has it
D0_CLK_PERIOD := 1000
D0_CORE_OUTLINE := 127.224 127.440

# cells that synthesis must keep although D0 reads none of them
D0_CORE_KEEP := *finite_clip*
D0_TOP_KEEP := u_registers.overrun_q* u_registers.u_overrun_clear u_registers.u_reset_kept u_registers.u_overrun_read u_revision.*

# layout: spare islands on a 6 by 6 grid in the core and ten more where the rows are farthest from
# any island, two beside each core row and seven along the strip at the top, the revision cells in the
# spine beside the register map, the register map's other hook cells kept out of repair, and the
# core's cells downsized on its extracted routes down to 15 ps of setup slack. The top's clk chains end
# in the strip, as C0's do: the island beside the northern row put a spare flop at the end of two
# chains, 500 um from their scan_out pins.
D0_LAYOUT := SCAN_ENDS_SOUTH=1 SPARE_GRID='6 6' SPARE_FILL=38 SPARE_STRIP=7 REVISION_AT='147.4 110.0' \
  KEEP_CELLS='u_registers.u_overrun_clear u_registers.u_reset_kept u_registers.u_overrun_read' DOWNSIZE_MARGIN=15
D0_LAYOUT_FILES := flow/spares.tcl
