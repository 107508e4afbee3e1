source flow/common.tcl
load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 under the rows, straps on M5 that are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 1.2 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins are M4 bars across their full width. Every macro is at least 8.36 um wide,
# so at a pitch of 5.76 um one strap of each net crosses it; the halo keeps rails off the pin edge.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_grid M4
save_stage 2_grid
