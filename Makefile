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

# The core's layout always runs on the same number of threads, because placement, repair and
# routing results depend on it.
CORE_THREADS := 8
CORE_ROUTE := LEVEL=fsc_core RESULTS=$(CORE_DIR) THREADS=$(CORE_THREADS)

# A stage is redone when the content of its inputs changes, not their dates: each stage has a
# stamp that holds a hash of its inputs and is rewritten only when that hash changes.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $^ | sed 's|$(@D)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: core-synth core-place core-cts core-route core-final core-gds core-views core-equiv core-signoff \
  top-synth top-place sim-core sim-top clean-core clean-top

core-synth: $(CORE_DIR)/synth.v
core-place: $(CORE_DIR)/3_place.odb
core-cts: $(CORE_DIR)/4_cts.odb
core-route: $(CORE_DIR)/5_route.odb
core-final: $(CORE_DIR)/6_final.odb
core-gds: $(CORE_DIR)/6_final.gds $(CORE_DIR)/fsc_core.png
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
$(CORE_DIR)/4_cts.stamp: $(CORE_DIR)/3_place.stamp $(CORE_FLOW) flow/fsc_core/cts.tcl
	$(hash_inputs)
$(CORE_DIR)/5_route.stamp: $(CORE_DIR)/4_cts.stamp $(CORE_FLOW) flow/fsc_core/route.tcl
	$(hash_inputs)
$(CORE_DIR)/6_final.stamp: $(CORE_DIR)/5_route.stamp $(CORE_FLOW) flow/fsc_core/final.tcl
	$(hash_inputs)
$(CORE_DIR)/netlist.stamp: $(CORE_DIR)/6_final.stamp $(CORE_FLOW) flow/netlist.tcl
	$(hash_inputs)

$(CORE_DIR)/1_floorplan.odb: $(CORE_DIR)/1_floorplan.stamp | $(CORE_DIR)/synth.v
$(CORE_DIR)/2_grid.odb: $(CORE_DIR)/2_grid.stamp | $(CORE_DIR)/1_floorplan.odb
$(CORE_DIR)/3_place.odb: $(CORE_DIR)/3_place.stamp | $(CORE_DIR)/2_grid.odb
$(CORE_DIR)/4_cts.odb: $(CORE_DIR)/4_cts.stamp | $(CORE_DIR)/3_place.odb
$(CORE_DIR)/5_route.odb: $(CORE_DIR)/5_route.stamp | $(CORE_DIR)/4_cts.odb
$(CORE_DIR)/6_final.odb: $(CORE_DIR)/6_final.stamp | $(CORE_DIR)/5_route.odb

$(CORE_DIR)/%.odb:
	@echo "layout of fsc_core: $*"
	@$(call route,flow/fsc_core/$(word 2,$(subst _, ,$*)).tcl,$(CORE_DIR)/$*.log,$(CORE_ROUTE),$(CORE_THREADS))
	@sed 's/^/$*: /' $(CORE_DIR)/reports/$*.corners.rpt 2>/dev/null || true

# stream and picture of the routed core
CORE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(ASAP7)/lef/$(master).lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the kit ships no layout of its SRAMs, which stay empty cells in the stream
$(CORE_DIR)/6_final.gds: $(CORE_DIR)/6_final.stamp flow/gds.py | $(CORE_DIR)/6_final.odb
	@echo "stream of fsc_core"
	@$(call stream,$(CORE_DIR)/6_final.def,$@,fsc_core,$(CORE_LEFS),$(CELL_GDS),fake.*,$(CORE_DIR)/gds.log)

$(CORE_DIR)/fsc_core.png: $(CORE_DIR)/6_final.stamp flow/picture.tcl | $(CORE_DIR)/6_final.odb
	@$(call draw,flow/picture.tcl,$(CORE_DIR)/6_final.def,$@,$(CORE_DIR)/picture.log)

# the core as a hard block of the top: abstract and one timing view a corner
CORE_VIEWS := $(foreach view,slow typical fast,$(CORE_DIR)/fsc_core_$(view).lib)
core-views: $(CORE_VIEWS)

$(CORE_DIR)/views.stamp: $(CORE_DIR)/6_final.stamp $(CORE_FLOW) flow/abstract.tcl constraints/fsc_core.sdc
	$(hash_inputs)

$(CORE_DIR)/fsc_core_slow.lib: CORNER := SS
$(CORE_DIR)/fsc_core_typical.lib: CORNER := TT
$(CORE_DIR)/fsc_core_fast.lib: CORNER := FF
$(CORE_VIEWS): $(CORE_DIR)/views.stamp | $(CORE_DIR)/6_final.odb
	@echo "view of fsc_core at $(CORNER)"
	@$(call route,flow/abstract.tcl,$(CORE_DIR)/views_$(CORNER).log,$(CORE_ROUTE) CORNER=$(CORNER),$(CORE_THREADS))
$(CORE_DIR)/fsc_core.lef: $(CORE_DIR)/fsc_core_slow.lib

# equivalence of the routed netlist, scan chains, tree and repairs included, against the RTL
$(CORE_DIR)/6_final.equiv.v: $(CORE_DIR)/netlist.stamp | $(CORE_DIR)/6_final.odb
	@$(call route,flow/netlist.tcl,$(CORE_DIR)/netlist.log,$(CORE_ROUTE),$(CORE_THREADS))

core-equiv: $(CORE_DIR)/6_final.equiv.v
	@echo "equivalence of fsc_core"
	@$(call prove,fsc_core,$(CORE_RTL),$<,$(CORE_DIR)/equiv,$(SRAM_LIBS),$(CORE_DIR)/stages)

# sign-off of the routed core
core-signoff: $(CORE_DIR)/6_final.gds
	signoff run signoff/fsc_core.toml --out build/signoff/fsc_core

# top synthesis, with the core as a hard block
$(TOP_DIR)/synth.stamp: $(TOP_RTL) constraints/fsc_top.sdc tools/synth.tcl tools/tools.mk $(CORE_DIR)/views.stamp
	$(hash_inputs)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp | $(CORE_DIR)/fsc_core_slow.lib
	@echo "synthesis of fsc_top"
	@$(call synthesize,fsc_top,$(TOP_RTL),constraints/fsc_top.sdc,$(TOP_DIR),$(CORE_DIR)/fsc_core_slow.lib,,$(CORE_DIR)/fsc_core.lef)
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_DIR)/results.rpt

# top layout
TOP_FLOW := $(FLOW_COMMON) flow/fsc_top/routing.tcl
TOP_ROUTE := LEVEL=fsc_top RESULTS=$(TOP_DIR) CORE_LEF=$(CORE_DIR)/fsc_core.lef CORE_LIB=$(CORE_DIR)/fsc_core_slow.lib

$(TOP_DIR)/1_floorplan.stamp: $(TOP_DIR)/synth.stamp $(TOP_FLOW) flow/fsc_top/floorplan.tcl
	$(hash_inputs)
$(TOP_DIR)/2_grid.stamp: $(TOP_DIR)/1_floorplan.stamp $(TOP_FLOW) flow/fsc_top/grid.tcl
	$(hash_inputs)
$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_grid.stamp $(TOP_FLOW) flow/fsc_top/place.tcl
	$(hash_inputs)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.stamp | $(TOP_DIR)/synth.v $(CORE_DIR)/fsc_core.lef
$(TOP_DIR)/2_grid.odb: $(TOP_DIR)/2_grid.stamp | $(TOP_DIR)/1_floorplan.odb
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp | $(TOP_DIR)/2_grid.odb

$(TOP_DIR)/%.odb:
	@echo "layout of fsc_top: $*"
	@$(call route,flow/fsc_top/$(word 2,$(subst _, ,$*)).tcl,$(TOP_DIR)/$*.log,$(TOP_ROUTE))

# testbenches on the RTL, with the project's SRAM models
TEST ?= workload
SEED ?= 1
SIM_PLUSARGS := +test=$(TEST) +seed=$(SEED)
SRAM_MODELS := $(sort $(wildcard sim/macros/*.v))

# the clock gate wrapper instantiates the kit's gate, whose model comes from the kit
CELL_MODELS := -v $(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim-core:
	@mkdir -p $(CORE_DIR)/sim
	@$(call simulate,fsc_core_tb,$(CORE_RTL) $(SRAM_MODELS) $(CELL_MODELS) tb/fsc_core_tb.sv,$(SIM_PLUSARGS),$(CORE_DIR)/sim/$(TEST).log)

sim-top:
	@mkdir -p $(TOP_DIR)/sim
	@$(call simulate,fsc_top_tb,$(sort $(CORE_RTL) $(TOP_RTL)) $(SRAM_MODELS) $(CELL_MODELS) tb/fsc_top_tb.sv,$(SIM_PLUSARGS),$(TOP_DIR)/sim/$(TEST).log)

clean-core:
	rm -rf $(CORE_DIR)

clean-top:
	rm -rf $(TOP_DIR)
