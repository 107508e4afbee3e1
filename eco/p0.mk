# grade P0: B0's sources with P0's three clock gate patches, applied in order, laid out anew at
# 1.0 GHz in A0's outline and with A0's top floorplan
include eco/p0/settings.mk

$(eval $(call grade,p0,P0,eco/p0/1_sram_gates.patch eco/p0/2_link_data_gates.patch eco/p0/3_execute_gates.patch))

# P0's own power figures are among its checks
p0-checks: power-figures-p0
