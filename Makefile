SHELL := /bin/bash
THREADS ?= 4

include tools/tools.mk

CORE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/arith/*.sv rtl/core/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
CORE_DIR ?= build/fsc_core
TOP_DIR ?= build/fsc_top
CORE_KEEP := *final_guard* *final_round* *final_sticky* *final_rnd* status_clr_q[15]*

FLOW_COMMON := flow/common.tcl flow/scan.tcl tools/tools.mk
CORE_FLOW := $(FLOW_COMMON) flow/fsc_core/routing.tcl

# A stage is redone when the content of its inputs changes, not their dates: each stage has a
# stamp that holds a hash of its inputs and is rewritten only when that hash changes.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $^ | sed 's|$(@D)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: core-synth core-place core-equiv top-synth top-place sim-core sim-top core-abstract clean-core clean-top

core-synth: $(CORE_DIR)/synth.v
core-place: $(CORE_DIR)/3_place.odb
top-synth: $(TOP_DIR)/synth.v
top-place: $(TOP_DIR)/3_place.odb

# core synthesis
$(CORE_DIR)/synth.stamp: $(CORE_RTL) constraints/fsc_core.sdc tools/synth.tcl tools/tools.mk
	$(hash_inputs)

$(CORE_DIR)/synth.v: $(CORE_DIR)/synth.stamp
	@echo "synthesis of fsc_core"
	@$(call synthesize,fsc_core,$(CORE_RTL),constraints/fsc_core.sdc,$(CORE_DIR),$(SRAM_LIBS),$(CORE_KEEP))
	@grep -E '^(cells|registers|area|worst slack)' $(CORE_DIR)/results.rpt

# core layout
$(CORE_DIR)/1_floorplan.stamp: $(CORE_DIR)/synth.stamp $(CORE_FLOW) flow/fsc_core/floorplan.tcl
	$(hash_inputs)
$(CORE_DIR)/2_grid.stamp: $(CORE_DIR)/1_floorplan.stamp $(CORE_FLOW) flow/fsc_core/grid.tcl
	$(hash_inputs)
$(CORE_DIR)/3_place.stamp: $(CORE_DIR)/2_grid.stamp $(CORE_FLOW) flow/fsc_core/place.tcl
	$(hash_inputs)
$(CORE_DIR)/netlist.stamp: $(CORE_DIR)/3_place.stamp $(CORE_FLOW) flow/netlist.tcl
	$(hash_inputs)

$(CORE_DIR)/1_floorplan.odb: $(CORE_DIR)/1_floorplan.stamp | $(CORE_DIR)/synth.v
$(CORE_DIR)/2_grid.odb: $(CORE_DIR)/2_grid.stamp | $(CORE_DIR)/1_floorplan.odb
$(CORE_DIR)/3_place.odb: $(CORE_DIR)/3_place.stamp | $(CORE_DIR)/2_grid.odb

$(CORE_DIR)/%.odb:
	@echo "layout of fsc_core: $*"
	@$(call route,flow/fsc_core/$(word 2,$(subst _, ,$*)).tcl,$(CORE_DIR)/$*.log,LEVEL=fsc_core RESULTS=$(CORE_DIR))

# equivalence of the placed netlist, scan chains included, against the RTL
$(CORE_DIR)/3_place.equiv.v: $(CORE_DIR)/netlist.stamp | $(CORE_DIR)/3_place.odb
	@$(call route,flow/netlist.tcl,$(CORE_DIR)/netlist.log,LEVEL=fsc_core RESULTS=$(CORE_DIR))

core-equiv: $(CORE_DIR)/3_place.equiv.v
	@echo "equivalence of fsc_core"
	@$(call prove,fsc_core,$(CORE_RTL),$<,$(CORE_DIR)/equiv,$(SRAM_LIBS),$(CORE_DIR)/stages)

clean-core:
	rm -rf $(CORE_DIR)

clean-top:
	rm -rf $(TOP_DIR)
