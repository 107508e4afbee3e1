# D1 core: status bit 15 also for an F2I that clips
# The scalar unit's overflow flag takes the finite-clip bit that D0 carries beside it: its next state
# becomes NAND(NOT next, NOT clip), the clip bit's complement coming from its flop's QN.
set flag [eco_instance {u_scalar.result_overflow$_DFF_P_}]
set clip [eco_instance {u_scalar.f2i_finite_clip_q3$_DFF_P_}]
set flag_next [[$flag findITerm D] getNet]
lassign [spare_location $flag] x y

set inverter [spare_take inv $x $y]
set nand [spare_take nand2 $x $y]
set flag_next_low [odb::dbNet_create $block d1_overflow_next_low]
set flag_clipped [odb::dbNet_create $block d1_overflow_next]

spare_pin $inverter A $flag_next
spare_pin $inverter Y $flag_next_low
spare_pin $nand A $flag_next_low
spare_pin $nand B [spare_pin_net $clip QN]
spare_pin $nand Y $flag_clipped
spare_pin $flag D $flag_clipped
