# revision D1: D0's clock and outline
D1_CLK_PERIOD := 1000
D1_CORE_OUTLINE := 127.224 127.440

# the cells that D0's synthesis keeps, kept in D1's as well
D1_CORE_KEEP := *finite_clip*
D1_TOP_KEEP := u_registers.overrun_q* u_registers.u_overrun_clear u_registers.u_reset_kept u_registers.u_overrun_read u_revision.*

# no layout of its own: the change scripts reconnect spare and revision cells on D0's routed core
# and top
D1_LAYOUT := CORE_ECO_BASE=build/fsc_core_d0 CORE_ECO=eco/d1/core.tcl TOP_ECO_BASE=build/fsc_top_d0 \
  TOP_ECO=eco/d1/top.tcl
