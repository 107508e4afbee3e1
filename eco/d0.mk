# revision D0: P0's sources with D0's own patches, laid out anew with spare cells in A0's outline
include eco/d0/settings.mk

D0_PATCHES := eco/p0/1_sram_gates.patch eco/p0/2_link_data_gates.patch eco/p0/3_execute_gates.patch \
  $(sort $(wildcard eco/d0/*.patch))

$(eval $(call grade,d0,D0,$(D0_PATCHES)))
