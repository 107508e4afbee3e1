# D1 top: the return overrun bit in CLUSTER[3] and the metal revision 0x01

# revision bit 0 joins its tie-high cell
set low [eco_instance u_revision.u_low0]
set high [eco_instance u_revision.u_high0]
spare_pin $high H [spare_cut $low L]

# The sticky bit is a spare flop near the register map. With S its state, its next state is
# NOR(reset, NOT t), where t = OAI22(NOT S, clear, NOT overrun, NOT overrun) = overrun | (S & NOT clear),
# so a new overrun wins over the clear. The flop has only QN, so S for the read term comes through an
# inverter, on the net that D0's tie-low cell gave CLUSTER bit 3. The read term may stand far from the
# overrun register, so a spare buffer beside the flop drives the wire to an inverter beside the read
# term, and no x1 cell drives the long wire.
set overrun [eco_instance {u_registers.overrun_q$_DFF_P_}]
set clear [eco_instance u_registers.u_overrun_clear]
set reset [eco_instance u_registers.u_reset_kept]
set read [eco_instance u_registers.u_overrun_read]
lassign [spare_location $overrun] x y
lassign [spare_location $read] read_x read_y

set flop [spare_take dff $x $y]
set gate [spare_take oai22 $x $y]
set inverter [spare_take inv $x $y]
set nor [spare_take nor2 $x $y]
set read_buffer [spare_take buf $x $y]
set read_inverter [spare_take inv $read_x $read_y]

set state_low [spare_pin_net $flop QN]
set overrun_low [spare_pin_net $overrun QN]
set held [odb::dbNet_create $block d1_overrun_held]
set held_low [odb::dbNet_create $block d1_overrun_held_low]
set next [odb::dbNet_create $block d1_overrun_next]
set state_far [odb::dbNet_create $block d1_overrun_state_low]

spare_pin $gate A1 $state_low
spare_pin $gate A2 [spare_pin_net $clear Y]
spare_pin $gate B1 $overrun_low
spare_pin $gate B2 $overrun_low
spare_pin $gate Y $held
spare_pin $inverter A $held
spare_pin $inverter Y $held_low
spare_pin $nor A [spare_pin_net $reset Y]
spare_pin $nor B $held_low
spare_pin $nor Y $next
spare_pin $flop D $next

spare_pin $read_buffer A $state_low
spare_pin $read_buffer Y $state_far
spare_pin $read_inverter A $state_far
spare_pin $read_inverter Y [spare_cut $read L]
