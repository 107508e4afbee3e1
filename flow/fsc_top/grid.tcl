source flow/common.tcl
load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 in the spine, strip and channels, M6 across the die and M7 as the
# top's supply pins
# The cores draw nearly all of the cluster's current through the M6 straps that cross their M5 straps.
# At an M6 pitch of 10.8 um and an M7 pitch of 21.6 um the drop to the cores was 3.6%; at 2.7 and
# 10.8 um it is under 1%, within the top's share of 2%.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's design rules want 45 nm between V6 cuts, which the default via arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# each core's M5 straps join the M6 straps that cross it
define_pdn_grid -name cores -macro -cells fsc_core -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid cores -layers {M5 M6}

pdngen

check_grid M5
save_stage 2_grid
