# revision D1: D0's sources with D1's patches, and a metal-only change of D0's routed core and top
include eco/d1/settings.mk

D1_PATCHES := $(D0_PATCHES) $(sort $(wildcard eco/d1/*.patch))

$(eval $(call grade,d1,D1,$(D1_PATCHES)))

# the change stands on D0's routed databases
$(addprefix d1-,$(filter-out core-synth,$(GRADE_RULES))): d0-core-final
$(addprefix d1-,$(filter top-% scan-shift-top four-state handoff-sdc-top,$(GRADE_RULES))): d0-top-final

# the sign-off compares the changed layouts with D1's RTL synthesized anew
d1-signoff: d1-core-synth d1-top-synth
