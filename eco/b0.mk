# Revision B0: the patched sources, their synthesis, and the ECO on A0's routed core. A0's build in
# $(CORE_DIR) is only read here, by path or as an order-only prerequisite, and never rebuilt.
B0_SRC := build/b0/src
B0_DIR := build/fsc_core_b0
B0_PATCHES := eco/b0/rtl.patch eco/b0/model.patch eco/b0/bench.patch
B0_COPIED := rtl model tb tests sim

# the A0 list of core sources, and whatever the RTL patch adds
B0_NEW_RTL := $(patsubst b/%,%,$(filter b/rtl/%,$(shell sed -n 's/^+++ //p' eco/b0/rtl.patch)))
B0_CORE_RTL := $(sort $(addprefix $(B0_SRC)/,$(CORE_RTL) $(B0_NEW_RTL)))

.PHONY: b0-src b0-synth b0-eco b0-gds b0-views

b0-src: build/b0/src.stamp
b0-synth: $(B0_DIR)/synth.v

build/b0/inputs.stamp: $(shell find $(B0_COPIED) -type f) $(wildcard $(B0_PATCHES)) eco/b0.mk
	$(hash_inputs)

# The copy is made whole beside the old one and renamed into place, so that a patch that fails
# leaves no half-patched tree behind. The stamp holds the hashes of the patched RTL, which synthesis
# depends on.
build/b0/src.stamp: build/b0/inputs.stamp
	@echo "sources of B0"
	@rm -rf $(B0_SRC).new && mkdir -p $(B0_SRC).new
	@cp -r $(B0_COPIED) $(B0_SRC).new/
	@for patch in $(B0_PATCHES); do \
	  if [ -f $$patch ]; then \
	    patch -p1 -s -N -d $(B0_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	    echo "applied $$patch"; \
	  fi; \
	done
	@rm -rf $(B0_SRC) && mv $(B0_SRC).new $(B0_SRC)
	@cd $(B0_SRC) && find rtl -type f | sort | xargs sha256sum > ../src.stamp

# synthesis of the patched core, with A0's script, settings and kept registers
$(B0_DIR)/synth.stamp: build/b0/src.stamp constraints/fsc_core.sdc tools/synth.tcl tools/tools.mk
	$(hash_inputs)

$(B0_DIR)/synth.v: $(B0_DIR)/synth.stamp
	@echo "synthesis of fsc_core B0"
	@$(call synthesize,fsc_core,$(B0_CORE_RTL),constraints/fsc_core.sdc,$(B0_DIR),$(SRAM_LIBS),$(CORE_KEEP))
	@grep -E '^(cells|registers|area|worst slack)' $(B0_DIR)/results.rpt
