SHELL := /bin/bash
THREADS ?= 4

include tools/tools.mk

CORE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/arith/*.sv rtl/core/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
CORE_DIR ?= build/fsc_core
TOP_DIR ?= build/fsc_top
# a grade's own settings, which its synthesis stamps include
GRADE_FILES ?=
CORE_KEEP := *final_guard* *final_round* *final_sticky* *final_rnd* status_clr_q[15]* *result_overflow* *scalar_overflow_q*
# a grade's own kept cells at each level, and the layout scripts that its settings call on
CORE_KEEP_EXTRA ?=
TOP_KEEP ?=
LAYOUT_FILES ?=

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

.PHONY: core-synth core-place core-cts core-route core-final core-gds core-picture core-views core-equiv core-signoff \
  top-synth top-place top-cts top-route top-final top-gds top-picture top-views top-flat top-signoff core-sdc top-sdc \
  core-spef top-spef handoff sim-core sim-top clean-core clean-top

core-synth: $(CORE_DIR)/synth.v
core-place: $(CORE_DIR)/3_place.odb
core-cts: $(CORE_DIR)/4_cts.odb
core-route: $(CORE_DIR)/5_route.odb
core-final: $(CORE_DIR)/6_final.odb
core-gds: $(CORE_DIR)/6_final.gds $(CORE_DIR)/fsc_core.png
top-synth: $(TOP_DIR)/synth.v
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds $(TOP_DIR)/fsc_top.png

# core synthesis
$(CORE_DIR)/synth.stamp: $(CORE_RTL) constraints/fsc_core.sdc tools/synth.tcl tools/tools.mk $(GRADE_FILES)
	$(hash_inputs)

$(CORE_DIR)/synth.v: $(CORE_DIR)/synth.stamp
	@echo "synthesis of fsc_core"
	@$(call synthesize,fsc_core,$(CORE_RTL),constraints/fsc_core.sdc,$(CORE_DIR),$(SRAM_LIBS),$(strip $(CORE_KEEP) $(CORE_KEEP_EXTRA)))
	@grep -E '^(cells|registers|area|worst slack)' $(CORE_DIR)/results.rpt

# core layout
$(CORE_DIR)/1_floorplan.stamp: $(CORE_DIR)/synth.stamp $(CORE_FLOW) flow/fsc_core/floorplan.tcl
	$(hash_inputs)
$(CORE_DIR)/2_grid.stamp: $(CORE_DIR)/1_floorplan.stamp $(CORE_FLOW) flow/fsc_core/grid.tcl
	$(hash_inputs)
$(CORE_DIR)/3_place.stamp: $(CORE_DIR)/2_grid.stamp $(CORE_FLOW) flow/fsc_core/place.tcl $(LAYOUT_FILES)
	$(hash_inputs)
$(CORE_DIR)/4_cts.stamp: $(CORE_DIR)/3_place.stamp $(CORE_FLOW) flow/fsc_core/cts.tcl
	$(hash_inputs)
ifeq ($(CORE_ECO_BASE),)
$(CORE_DIR)/5_route.stamp: $(CORE_DIR)/4_cts.stamp $(CORE_FLOW) flow/fsc_core/route.tcl
	$(hash_inputs)
else
# a metal-only change of a routed base, by the change script of a revision
$(CORE_DIR)/5_route.stamp: $(CORE_ECO_BASE)/6_final.stamp $(CORE_FLOW) flow/metal_eco.tcl $(CORE_ECO)
	$(hash_inputs)
endif
$(CORE_DIR)/6_final.stamp: $(CORE_DIR)/5_route.stamp $(CORE_FLOW) flow/fsc_core/final.tcl
	$(hash_inputs)
$(CORE_DIR)/netlist.stamp: $(CORE_DIR)/6_final.stamp $(CORE_FLOW) flow/netlist.tcl
	$(hash_inputs)

$(CORE_DIR)/1_floorplan.odb: $(CORE_DIR)/1_floorplan.stamp | $(CORE_DIR)/synth.v
$(CORE_DIR)/2_grid.odb: $(CORE_DIR)/2_grid.stamp | $(CORE_DIR)/1_floorplan.odb
$(CORE_DIR)/3_place.odb: $(CORE_DIR)/3_place.stamp | $(CORE_DIR)/2_grid.odb
$(CORE_DIR)/4_cts.odb: $(CORE_DIR)/4_cts.stamp | $(CORE_DIR)/3_place.odb
ifeq ($(CORE_ECO_BASE),)
$(CORE_DIR)/5_route.odb: $(CORE_DIR)/5_route.stamp | $(CORE_DIR)/4_cts.odb
else
$(CORE_DIR)/5_route.odb: $(CORE_DIR)/5_route.stamp
	@echo "metal change of fsc_core on $(CORE_ECO_BASE)"
	@$(call route,flow/metal_eco.tcl,$(CORE_DIR)/5_route.log,$(CORE_ROUTE) START=$(CORE_ECO_BASE) CHANGE=$(CORE_ECO),$(CORE_THREADS))
	@grep -h '^eco:' $(CORE_DIR)/5_route.log
endif
$(CORE_DIR)/6_final.odb: $(CORE_DIR)/6_final.stamp | $(CORE_DIR)/5_route.odb

$(CORE_DIR)/%.odb:
	@echo "layout of fsc_core: $*"
	@$(call route,flow/fsc_core/$(word 2,$(subst _, ,$*)).tcl,$(CORE_DIR)/$*.log,$(CORE_ROUTE),$(CORE_THREADS))
	@cd $(CORE_DIR)/reports && grep -H corner $*.corners.rpt $*_*.corners.rpt 2>/dev/null | sed 's/.corners.rpt:/: /' || true

# stream and picture of the routed core
CORE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(ASAP7)/lef/$(master).lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the kit ships no layout of its SRAMs, which stay empty cells in the stream
$(CORE_DIR)/6_final.gds: $(CORE_DIR)/6_final.stamp flow/gds.py | $(CORE_DIR)/6_final.odb
	@echo "stream of fsc_core"
	@$(call stream,$(CORE_DIR)/6_final.def,$@,fsc_core,$(CORE_LEFS),$(CELL_GDS),fake.*,$(CORE_DIR)/gds.log)

$(CORE_DIR)/fsc_core.png: $(CORE_DIR)/6_final.stamp flow/picture.tcl flow/layout_view.tcl | $(CORE_DIR)/6_final.odb
	@$(call draw,flow/picture.tcl,$(CORE_DIR)/6_final.def,$@,$(CORE_DIR)/picture.log)

# a small copy of the picture for the documents
core-picture: doc/images/fsc_core.png
doc/images/fsc_core.png: $(CORE_DIR)/fsc_core.png
	@mkdir -p $(@D)
	@$(call shrink,$<,$@,640x640,generated by make core-picture from the routed core (flow/picture.tcl))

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

# clock arrival of every SRAM clock pin against the registers' mean, at the slow corner
.PHONY: core-sram-latency
core-sram-latency: | $(CORE_DIR)/6_final.odb
	@$(call route,flow/sram_latency.tcl,$(CORE_DIR)/sram_latency.log,$(CORE_ROUTE),4)
	@cat $(CORE_DIR)/reports/sram_latency.rpt

core-equiv: $(CORE_DIR)/6_final.equiv.v
	@echo "equivalence of fsc_core"
	@$(call prove,fsc_core,$(CORE_RTL),$<,$(CORE_DIR)/equiv,$(SRAM_LIBS),$(CORE_DIR)/stages)

# sign-off of the routed core
core-signoff: $(CORE_DIR)/6_final.gds
	signoff run signoff/fsc_core.toml --out build/signoff/fsc_core

# top synthesis, with the core as a hard block
$(TOP_DIR)/synth.stamp: $(TOP_RTL) constraints/fsc_top.sdc tools/synth.tcl tools/tools.mk $(CORE_DIR)/views.stamp \
  $(GRADE_FILES)
	$(hash_inputs)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp | $(CORE_DIR)/fsc_core_slow.lib
	@echo "synthesis of fsc_top"
	@$(call synthesize,fsc_top,$(TOP_RTL),constraints/fsc_top.sdc,$(TOP_DIR),$(CORE_DIR)/fsc_core_slow.lib,$(TOP_KEEP),$(CORE_DIR)/fsc_core.lef)
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_DIR)/results.rpt

# top layout
# Like the core's, the top's layout always runs on the same number of threads.
TOP_THREADS := 8
TOP_FLOW := $(FLOW_COMMON) flow/fsc_top/routing.tcl tools/top_layout.tcl
TOP_LATE_FLOW := $(TOP_FLOW) flow/top_common.tcl
TOP_ROUTE := LEVEL=fsc_top RESULTS=$(TOP_DIR) THREADS=$(TOP_THREADS) CORE_LEF=$(CORE_DIR)/fsc_core.lef \
  CORE_LIB=$(CORE_DIR)/fsc_core_slow.lib CORE_FAST_LIB=$(CORE_DIR)/fsc_core_fast.lib LAYOUT_SETTINGS=tools/top_layout.tcl

$(TOP_DIR)/1_floorplan.stamp: $(TOP_DIR)/synth.stamp $(TOP_FLOW) flow/fsc_top/floorplan.tcl
	$(hash_inputs)
$(TOP_DIR)/2_grid.stamp: $(TOP_DIR)/1_floorplan.stamp $(TOP_FLOW) flow/fsc_top/grid.tcl
	$(hash_inputs)
$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_grid.stamp $(TOP_FLOW) flow/fsc_top/place.tcl $(LAYOUT_FILES)
	$(hash_inputs)
$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/3_place.stamp $(TOP_LATE_FLOW) flow/fsc_top/cts.tcl $(LAYOUT_FILES)
	$(hash_inputs)
ifeq ($(TOP_ECO_BASE),)
$(TOP_DIR)/5_route.stamp: $(TOP_DIR)/4_cts.stamp $(TOP_LATE_FLOW) flow/fsc_top/route.tcl
	$(hash_inputs)
else
$(TOP_DIR)/5_route.stamp: $(TOP_ECO_BASE)/6_final.stamp $(CORE_DIR)/views.stamp $(TOP_LATE_FLOW) flow/metal_eco.tcl $(TOP_ECO)
	$(hash_inputs)
endif
$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_route.stamp $(TOP_LATE_FLOW) flow/fsc_top/final.tcl
	$(hash_inputs)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.stamp | $(TOP_DIR)/synth.v $(CORE_DIR)/fsc_core.lef
$(TOP_DIR)/2_grid.odb: $(TOP_DIR)/2_grid.stamp | $(TOP_DIR)/1_floorplan.odb
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp | $(TOP_DIR)/2_grid.odb
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.stamp | $(TOP_DIR)/3_place.odb $(CORE_DIR)/fsc_core_fast.lib
ifeq ($(TOP_ECO_BASE),)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.stamp | $(TOP_DIR)/4_cts.odb
else
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.stamp | $(CORE_VIEWS)
	@echo "metal change of fsc_top on $(TOP_ECO_BASE)"
	@$(call route,flow/metal_eco.tcl,$(TOP_DIR)/5_route.log,$(TOP_ROUTE) START=$(TOP_ECO_BASE) CHANGE=$(TOP_ECO),$(TOP_THREADS))
	@grep -h '^eco:' $(TOP_DIR)/5_route.log
endif
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp | $(TOP_DIR)/5_route.odb

$(TOP_DIR)/%.odb:
	@echo "layout of fsc_top: $*"
	@$(call route,flow/fsc_top/$(word 2,$(subst _, ,$*)).tcl,$(TOP_DIR)/$*.log,$(TOP_ROUTE),$(TOP_THREADS))
	@cd $(TOP_DIR)/reports && grep -H corner $*.corners.rpt $*_*.corners.rpt 2>/dev/null | sed 's/.corners.rpt:/: /' || true

# stream and picture of the routed top, each core drawn from its own stream
TOP_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(CORE_DIR)/fsc_core.lef)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.stamp flow/fsc_top/stream.py flow/gds.py $(CORE_DIR)/6_final.stamp | $(TOP_DIR)/6_final.odb \
  $(CORE_DIR)/6_final.gds
	@echo "stream of fsc_top"
	@klayout -zz -r flow/fsc_top/stream.py -rd def_file=$(TOP_DIR)/6_final.def -rd gds_file=$@ -rd top=fsc_top \
	  -rd lefs='$(TOP_LEFS)' -rd cell_gds='$(CELL_GDS)' -rd blocks='fsc_core=$(CORE_DIR)/6_final.gds' \
	  -rd allow_empty='fake.*' > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@grep '^gds: \(fsc_core\|wrote\)' $(TOP_DIR)/gds.log

$(TOP_DIR)/fsc_top.png: $(TOP_DIR)/6_final.stamp flow/fsc_top/picture.tcl flow/layout_view.tcl | $(TOP_DIR)/6_final.odb
	@CORE_LEF=$(CORE_DIR)/fsc_core.lef $(call draw,flow/fsc_top/picture.tcl,$(TOP_DIR)/6_final.def,$@,$(TOP_DIR)/picture.log)

# a small copy of the picture for the documents
top-picture: doc/images/fsc_top.png
doc/images/fsc_top.png: $(TOP_DIR)/fsc_top.png
	@mkdir -p $(@D)
	@$(call shrink,$<,$@,640x1212,generated by make top-picture from the routed top (flow/fsc_top/picture.tcl))

# the top's hand-off views: abstract and one timing view a corner, each on the cores' view of that corner
TOP_VIEWS := $(foreach view,slow typical fast,$(TOP_DIR)/fsc_top_$(view).lib)
top-views: $(TOP_VIEWS)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/6_final.stamp $(TOP_FLOW) flow/abstract.tcl constraints/fsc_top.sdc
	$(hash_inputs)

$(TOP_DIR)/fsc_top_slow.lib: CORNER := SS
$(TOP_DIR)/fsc_top_typical.lib: CORNER := TT
$(TOP_DIR)/fsc_top_fast.lib: CORNER := FF
$(TOP_DIR)/fsc_top_%.lib: $(TOP_DIR)/views.stamp | $(TOP_DIR)/6_final.odb $(CORE_DIR)/fsc_core_%.lib
	@echo "view of fsc_top at $(CORNER)"
	@$(call route,flow/abstract.tcl,$(TOP_DIR)/views_$(CORNER).log,$(TOP_ROUTE) CORNER=$(CORNER) \
	  CORE_LIB=$(CORE_DIR)/fsc_core_$*.lib,$(TOP_THREADS))
$(TOP_DIR)/fsc_top.lef: $(TOP_DIR)/fsc_top_slow.lib

# Stand-alone constraints of each level and mode, written from the routed layout. Clocks, case analysis,
# port environment, derates, port delays and exceptions come out as plain SDC, the port delays against
# the register that the project's constraints chose at the mean clock arrival.
MODES := func shift
CORE_SDC_DIR ?= $(CORE_DIR)
TOP_SDC_DIR ?= $(TOP_DIR)
CORE_SDC := $(foreach mode,$(MODES),$(CORE_SDC_DIR)/fsc_core_$(mode).sdc)
TOP_SDC := $(foreach mode,$(MODES),$(TOP_SDC_DIR)/fsc_top_$(mode).sdc)
core-sdc: $(CORE_SDC)
top-sdc: $(TOP_SDC)

$(CORE_SDC_DIR)/fsc_core_%.sdc: $(CORE_DIR)/6_final.stamp constraints/fsc_core.sdc flow/handoff_sdc.tcl flow/common.tcl \
  | $(CORE_DIR)/6_final.odb
	@mkdir -p $(@D)
	@$(call route,flow/handoff_sdc.tcl,$(@D)/fsc_core_$*.log,LEVEL=fsc_core RESULTS=$(CORE_DIR) MODE=$* OUTPUT=$@ THREADS=$(THREADS))
	@grep '^hand-off constraints:' $(@D)/fsc_core_$*.log

$(TOP_SDC_DIR)/fsc_top_%.sdc: $(TOP_DIR)/6_final.stamp $(CORE_DIR)/views.stamp constraints/fsc_top.sdc flow/handoff_sdc.tcl \
  flow/common.tcl flow/top_common.tcl | $(TOP_DIR)/6_final.odb $(CORE_VIEWS)
	@mkdir -p $(@D)
	@$(call route,flow/handoff_sdc.tcl,$(@D)/fsc_top_$*.log,LEVEL=fsc_top RESULTS=$(TOP_DIR) MODE=$* OUTPUT=$@ THREADS=$(THREADS) \
	  CORE_LIB=$(CORE_DIR)/fsc_core_slow.lib CORE_FAST_LIB=$(CORE_DIR)/fsc_core_fast.lib CORE_VIEW_DIR=$(CORE_DIR))
	@grep '^hand-off constraints:' $(@D)/fsc_top_$*.log

# Hand-off parasitics of each level, extracted by OpenROAD from the final DEF with the platform's rules
# and via resistances, as the sign-off extracts them. The router's own extraction, 6_final.spef, carries
# more capacitance and stays for the flow's reports.
CORE_SPEF_DIR ?= $(CORE_DIR)
TOP_SPEF_DIR ?= $(TOP_DIR)
CORE_HANDOFF_SPEF := $(CORE_SPEF_DIR)/fsc_core.spef
TOP_HANDOFF_SPEF := $(TOP_SPEF_DIR)/fsc_top.spef
core-spef: $(CORE_HANDOFF_SPEF)
top-spef: $(TOP_HANDOFF_SPEF)

# The date in the header is cleared, so that a rerun on the same layout gives the same file.
# $(call extract,def,spef,log[,variables])
define extract
	@mkdir -p $(dir $(2))
	@$(4) DEF=$(1) OUTPUT=$(2).partial openroad -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $(2).partial
	@mv $(2).partial $(2)
	@grep -h 'RCX-0045' $(3)
endef

$(CORE_HANDOFF_SPEF): $(CORE_DIR)/6_final.stamp flow/handoff_spef.tcl | $(CORE_DIR)/6_final.odb
	@echo "parasitics of fsc_core"
	$(call extract,$(CORE_DIR)/6_final.def,$@,$(@D)/fsc_core_spef.log)

$(TOP_HANDOFF_SPEF): $(TOP_DIR)/6_final.stamp $(CORE_DIR)/views.stamp flow/handoff_spef.tcl | $(TOP_DIR)/6_final.odb \
  $(CORE_DIR)/fsc_core.lef
	@echo "parasitics of fsc_top"
	$(call extract,$(TOP_DIR)/6_final.def,$@,$(@D)/fsc_top_spef.log,CORE_LEF=$(CORE_DIR)/fsc_core.lef)

# hand-off of both levels of A0, B0, C0, P0, D0 and D1: GDS, abstract, timing views, netlist, parasitics and
# the stand-alone constraints of each mode, with a list of their checksums
HANDOFF := build/handoff
# $(call hand_off,level,level_dir,sdc_dir,spef)
define hand_off
	@mkdir -p $(HANDOFF)/$(5)/$(1)
	@cp $(2)/6_final.gds $(HANDOFF)/$(5)/$(1)/$(1).gds
	@cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(HANDOFF)/$(5)/$(1)/
	@cp $(2)/6_final.v $(HANDOFF)/$(5)/$(1)/$(1).v
	@cp $(4) $(HANDOFF)/$(5)/$(1)/$(1).spef
	@cp $(foreach mode,$(MODES),$(3)/$(1)_$(mode).sdc) $(HANDOFF)/$(5)/$(1)/
endef

handoff: core-gds core-views core-sdc core-spef top-gds top-views top-sdc top-spef b0-handoff-views c0-handoff-views \
  p0-handoff-views d0-handoff-views d1-handoff-views
	@rm -rf $(HANDOFF)
	$(call hand_off,fsc_core,$(CORE_DIR),$(CORE_SDC_DIR),$(CORE_HANDOFF_SPEF),A0)
	$(call hand_off,fsc_top,$(TOP_DIR),$(TOP_SDC_DIR),$(TOP_HANDOFF_SPEF),A0)
	$(call hand_off,fsc_core,$(B0_DIR),$(B0_DIR),$(B0_DIR)/fsc_core.spef,B0)
	$(call hand_off,fsc_top,$(B0_TOP_DIR),$(B0_TOP_DIR),$(B0_TOP_DIR)/fsc_top.spef,B0)
	$(call hand_off,fsc_core,$(C0_DIR),$(C0_DIR),$(C0_DIR)/fsc_core.spef,C0)
	$(call hand_off,fsc_top,$(C0_TOP_DIR),$(C0_TOP_DIR),$(C0_TOP_DIR)/fsc_top.spef,C0)
	$(call hand_off,fsc_core,$(P0_DIR),$(P0_DIR),$(P0_DIR)/fsc_core.spef,P0)
	$(call hand_off,fsc_top,$(P0_TOP_DIR),$(P0_TOP_DIR),$(P0_TOP_DIR)/fsc_top.spef,P0)
	$(call hand_off,fsc_core,$(D0_DIR),$(D0_DIR),$(D0_DIR)/fsc_core.spef,D0)
	$(call hand_off,fsc_top,$(D0_TOP_DIR),$(D0_TOP_DIR),$(D0_TOP_DIR)/fsc_top.spef,D0)
	$(call hand_off,fsc_core,$(D1_DIR),$(D1_DIR),$(D1_DIR)/fsc_core.spef,D1)
	$(call hand_off,fsc_top,$(D1_TOP_DIR),$(D1_TOP_DIR),$(D1_TOP_DIR)/fsc_top.spef,D1)
	@cd $(HANDOFF) && sha256sum */*/* > SHA256SUMS && cat SHA256SUMS

# Each released grade's lines of a hand-off list must equal its release's list, line for line. Every
# difference is printed as the file that it names, and both releases are compared before the target
# fails. The lists are variables, so that a bad case can feed its own.
HANDOFF_SUMS ?= $(HANDOFF)/SHA256SUMS
RELEASE_1_0_SUMS ?= signoff/release-1.0.sha256
RELEASE_1_1_SUMS ?= signoff/release-1.1.sha256
RELEASE_1_2_SUMS ?= signoff/release-1.2.sha256

.PHONY: handoff-compare handoff-1.0
handoff-compare:
	@status=0; \
	for release in '1.0 A0|B0 $(RELEASE_1_0_SUMS)' '1.1 C0 $(RELEASE_1_1_SUMS)' '1.2 P0 $(RELEASE_1_2_SUMS)'; do \
	  set -- $$release; \
	  if [ ! -s $$3 ] || [ ! -s $(HANDOFF_SUMS) ]; then \
	    echo "FAIL  no checksums in $$3 or $(HANDOFF_SUMS)"; status=1; continue; \
	  fi; \
	  if difference=$$(grep -E "  ($$2)/" $(HANDOFF_SUMS) | diff $$3 -); then \
	    echo "PASS  the hand-off files of $${2/|/ and } equal release $$1's: $$(wc -l < $$3) files"; \
	  else \
	    echo "$$difference" | sed -nE 's/^[<>] [^ ]+  (.+)$$/FAIL  \1/p' | sort -u; \
	    echo "the hand-off files of $${2/|/ and } differ from release $$1's"; status=1; \
	  fi; \
	done; \
	exit $$status

handoff-1.0: handoff
	@$(MAKE) --no-print-directory handoff-compare

# flat timing of the cluster, from the final netlists and parasitics of both levels
FLAT_TIMING := LEVEL=fsc_top RESULTS=$(TOP_DIR) TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef \
  CORE_NETLIST=$(CORE_DIR)/6_final.v CORE_SPEF=$(CORE_DIR)/6_final.spef
top-flat: $(TOP_DIR)/6_final.odb
	@$(call route,flow/flat_timing.tcl,$(TOP_DIR)/flat_func.log,$(FLAT_TIMING) MODE=func REPORT=$(TOP_DIR)/reports/flat_func.rpt,$(TOP_THREADS))
	@$(call route,flow/flat_timing.tcl,$(TOP_DIR)/flat_shift.log,$(FLAT_TIMING) MODE=shift REPORT=$(TOP_DIR)/reports/flat_shift.rpt,$(TOP_THREADS))
	@grep -h "worst" $(TOP_DIR)/reports/flat_func.rpt $(TOP_DIR)/reports/flat_shift.rpt | grep -v u_core

# sign-off of the routed top
top-signoff: $(TOP_DIR)/6_final.gds
	signoff run signoff/fsc_top.toml --out build/signoff/fsc_top

# testbenches on the RTL, with the project's SRAM models
TEST ?= workload
SEED ?= 1
SIM_PLUSARGS := +test=$(TEST) +seed=$(SEED)
SRAM_MODELS := $(sort $(wildcard sim/macros/*.v))

# the clock gate wrapper instantiates the kit's gate, and D0's revision and hook cells are the kit's
# tie cells and buffer, whose models come from the kit
CELL_MODELS := $(foreach group,SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  -v $(ASAP7)/verilog/stdcell/asap7sc7p5t_$(group).v)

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

# the project's own checks: a scan shift through every chain, outputs known after the shortest resets,
# the setup reserve of the final F2I stage, the SLVT share and the slacks of the stand-alone constraints
CHECKS := build/checks
CORE_FINAL_V := $(CORE_DIR)/6_final.v
TOP_FINAL_V := $(TOP_DIR)/6_final.v
KIT_CELL_MODELS := $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v)) $(ASAP7)/verilog/stdcell/empty.v
GATE_MODELS = $(sort $(wildcard $(CHECKS)/cells/*.v))

.PHONY: checks scan-shift-core scan-shift-top four-state f2i-reserve vt-core vt-top handoff-sdc handoff-sdc-core \
  handoff-sdc-top checks-bad checks-bad-unrouted scan-shift-bad four-state-bad f2i-reserve-bad handoff-sdc-bad flat-timing-bad \
  handoff-compare-bad

checks: scan-shift-core scan-shift-top four-state f2i-reserve vt-core vt-top handoff-sdc
checks-bad: checks-bad-unrouted flat-timing-bad
checks-bad-unrouted: scan-shift-bad four-state-bad f2i-reserve-bad handoff-sdc-bad handoff-compare-bad power-figures-bad revision-figures-bad d1-register-map-bad
handoff-sdc: handoff-sdc-core handoff-sdc-top

# The kit models its cells in RVT only. The LVT and SLVT copies differ from them in the module names alone.
# Each copy is renamed into place, so that a run beside this one never reads half a file.
$(CHECKS)/cells.stamp: $(KIT_CELL_MODELS)
	@mkdir -p $(CHECKS)/cells
	@for model in $^; do for vt in R L SL; do \
	  copy=$(CHECKS)/cells/$$vt.$$(basename $$model); \
	  sed -E "s/^(module [A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$vt/" $$model > $$copy.$$$$ && mv $$copy.$$$$ $$copy; \
	done; done
	@touch $@

# A bad case passes when its check exits with status 1 and reports exactly the listed failures.
# $(call expect_rejection,command,output,expected_failures,sed_script_printing_failures)
define expect_rejection
	@status=0; ( $(1) ) > $(2) 2>&1 || status=$$?; \
	found=$$(sed -nE '$(4)' $(2) | sort | xargs); listed=$$(sort $(3) | xargs); \
	if [ $$status -ne 1 ] || [ "$$found" != "$$listed" ]; then \
	  cat $(2); echo "expected exit status 1 and failures: $$listed; got $$status and: $$found"; exit 1; \
	fi; \
	echo "rejected as expected, failing: $$found"
endef

# scan shift through every chain
# $(call scan_shift,out_dir,bench_top,bench_and_netlists,trace_options)
define scan_shift
	@mkdir -p $(1)
	@python3 scripts/scan_shift.py trace $(4) --out $(1)/chains.txt
	@$(call simulate_from_x,$(2),tb/scan/scan_chain_check.sv $(3) $(SRAM_MODELS),$(GATE_MODELS),$$(grep '^+' $(1)/chains.txt),$(1)/shift.log)
endef

scan-shift-core: $(CHECKS)/cells.stamp | $(CORE_DIR)/6_final.odb
	$(call scan_shift,$(CHECKS)/scan_shift/fsc_core,fsc_core_scan_tb,tb/scan/fsc_core_scan_tb.sv $(CORE_FINAL_V),\
	  --netlist $(CORE_FINAL_V) --top fsc_core --chains 4 --clocks clk)
	@python3 scripts/scan_shift.py check --chains $(CHECKS)/scan_shift/fsc_core/chains.txt \
	  --log $(CHECKS)/scan_shift/fsc_core/shift.log

scan-shift-top: $(CHECKS)/cells.stamp | $(TOP_DIR)/6_final.odb $(CORE_DIR)/6_final.odb
	$(call scan_shift,$(CHECKS)/scan_shift/fsc_top,fsc_top_scan_tb,tb/scan/fsc_top_scan_tb.sv $(TOP_FINAL_V) $(CORE_FINAL_V),\
	  --netlist $(TOP_FINAL_V) --block $(CORE_FINAL_V) --top fsc_top --chains 33 --clocks clk pclk)
	@python3 scripts/scan_shift.py check --chains $(CHECKS)/scan_shift/fsc_top/chains.txt \
	  --log $(CHECKS)/scan_shift/fsc_top/shift.log

scan-shift-bad: $(CHECKS)/cells.stamp
	$(call scan_shift,$(CHECKS)/scan_shift/bad,fsc_core_scan_tb,tb/scan/fsc_core_scan_tb.sv tests/cases/scan_shift_bad/netlist.v,\
	  --netlist tests/cases/scan_shift_bad/netlist.v --top fsc_core --chains 4 --clocks clk)
	$(call expect_rejection,python3 scripts/scan_shift.py check --chains $(CHECKS)/scan_shift/bad/chains.txt \
	  --log $(CHECKS)/scan_shift/bad/shift.log,$(CHECKS)/scan_shift/bad/check.txt,\
	  tests/cases/scan_shift_bad/expected_failures.txt,s/^ *([0-9]+) .* FAIL.*/\1/p)

# four-state runs from the shortest resets, on the RTL of both levels and on the core's final netlist
XCHECK_BENCH := tb/xcheck/xcheck_tally.sv

four-state: $(CHECKS)/cells.stamp | $(CORE_DIR)/6_final.odb
	@mkdir -p $(CHECKS)/four_state
	@$(call simulate_from_x,fsc_core_xcheck_tb,$(CORE_RTL) $(SRAM_MODELS) $(XCHECK_BENCH) tb/xcheck/fsc_core_xcheck_tb.sv,\
	  $(GATE_MODELS),,$(CHECKS)/four_state/fsc_core_rtl.log)
	@$(call simulate_from_x,fsc_top_xcheck_tb,$(sort $(CORE_RTL) $(TOP_RTL)) $(SRAM_MODELS) $(XCHECK_BENCH) \
	  tb/xcheck/fsc_top_xcheck_tb.sv,$(GATE_MODELS),,$(CHECKS)/four_state/fsc_top_rtl.log)
	@$(call simulate_from_x,fsc_core_xcheck_tb,$(CORE_FINAL_V) $(SRAM_MODELS) $(XCHECK_BENCH) tb/xcheck/fsc_core_xcheck_tb.sv,\
	  $(GATE_MODELS),,$(CHECKS)/four_state/fsc_core_netlist.log)
	@python3 scripts/four_state.py fsc_core:$(CHECKS)/four_state/fsc_core_rtl.log \
	  fsc_top:$(CHECKS)/four_state/fsc_top_rtl.log fsc_core:$(CHECKS)/four_state/fsc_core_netlist.log

four-state-bad: $(CHECKS)/cells.stamp
	@mkdir -p $(CHECKS)/four_state
	@$(call simulate_from_x,fsc_core_xcheck_tb,tests/cases/four_state_bad/fsc_core.sv $(XCHECK_BENCH) \
	  tb/xcheck/fsc_core_xcheck_tb.sv,$(GATE_MODELS),,$(CHECKS)/four_state/bad.log)
	$(call expect_rejection,python3 scripts/four_state.py fsc_core:$(CHECKS)/four_state/bad.log,\
	  $(CHECKS)/four_state/bad.txt,tests/cases/four_state_bad/expected_failures.txt,s/^  ([a-z_]+) .* FAIL$$/\1/p)

# setup reserve of the final F2I stage at the slow corner in func, and the registers kept for revision B0
F2I_RESERVE_PS := 250
F2I_SPEF ?= $(CORE_DIR)/6_final.spef
F2I_LIBS := $(call asap7_libs,SS) $(SRAM_LIBS)
F2I_BAD := tests/cases/f2i_reserve_bad

f2i-reserve: | $(CORE_DIR)/6_final.odb
	@mkdir -p $(CHECKS)/f2i_reserve
	@$(call route,scripts/f2i_reserve.tcl,$(CHECKS)/f2i_reserve/timing.log,NETLIST=$(CORE_FINAL_V) SPEF=$(F2I_SPEF) \
	  SDC=constraints/fsc_core.sdc LEFS='$(SYNTH_LEFS)' LIBS='$(F2I_LIBS)' RESERVE_PS=$(F2I_RESERVE_PS) \
	  REPORT=$(CHECKS)/f2i_reserve/paths.rpt,4)
	@grep -E '^(PASS|FAIL|      )' $(CHECKS)/f2i_reserve/timing.log

f2i-reserve-bad:
	@mkdir -p $(CHECKS)/f2i_reserve
	@python3 $(F2I_BAD)/parasitics.py $(F2I_BAD)/netlist.v $(CHECKS)/f2i_reserve/bad.spef
	$(call expect_rejection,$(call route,scripts/f2i_reserve.tcl,$(CHECKS)/f2i_reserve/bad.log,NETLIST=$(F2I_BAD)/netlist.v \
	  SPEF=$(CHECKS)/f2i_reserve/bad.spef SDC=$(F2I_BAD)/constraints.sdc LEFS='$(SYNTH_LEFS)' \
	  LIBS='$(filter %_SEQ_RVT_SS_nldm_220123.lib %_INVBUF_RVT_SS_nldm_220122.lib.gz,$(F2I_LIBS))' \
	  RESERVE_PS=$(F2I_RESERVE_PS) REPORT=$(CHECKS)/f2i_reserve/bad.rpt,4),$(CHECKS)/f2i_reserve/bad.txt,\
	  $(F2I_BAD)/expected_failures.txt,s|^FAIL  ([a-z0-9_/]+):.*|\1|p)

# SLVT share of the routed netlists
vt-core: | $(CORE_DIR)/6_final.odb
	@python3 scripts/check_vt.py $(CORE_FINAL_V)

vt-top: | $(TOP_DIR)/6_final.odb
	@python3 scripts/check_vt.py $(TOP_FINAL_V)

# The stand-alone constraints of each level and mode, read into a fresh timing session on the level's
# hand-off netlist and parasitics at every corner, must give the worst setup and hold slack of the
# sign-off run within the tolerance. The session reads the Liberty that the sign-off timed with: the
# kit's files, with the run's own copies from its liberty folder in place of those it copied. Those
# copies leave out the when condition of the clock gate's falling clock arc, which moves hold in shift.
# The sign-off times the port delays against the register nearest the mean clock arrival at each
# corner, while a stand-alone file names one register for all three.
HANDOFF_SDC_TOLERANCE_PS := 5
CORE_SIGNOFF ?= build/signoff/fsc_core
TOP_SIGNOFF ?= build/signoff/fsc_top
CORE_CHECK_SPEF ?= $(CORE_HANDOFF_SPEF)
TOP_CHECK_SPEF ?= $(TOP_HANDOFF_SPEF)
CHECK_CORNERS := SS TT FF
CORE_VIEW_NAMES := slow typical fast
CORE_CHECK_LIBS := $(foreach corner,$(CHECK_CORNERS),--libs $(corner) $(call asap7_libs,$(corner)) $(SRAM_LIBS))
TOP_CHECK_LIBS := $(foreach index,1 2 3,--libs $(word $(index),$(CHECK_CORNERS)) \
  $(call asap7_libs,$(word $(index),$(CHECK_CORNERS))) $(CORE_DIR)/fsc_core_$(word $(index),$(CORE_VIEW_NAMES)).lib)

# $(call check_handoff_sdc,level,netlist,spef,sdc_dir,libraries,sign-off_dir,out_dir)
check_handoff_sdc = python3 scripts/handoff_sdc.py --level $(1) --netlist $(2) --spef $(3) \
  $(foreach mode,$(MODES),--sdc $(mode)=$(4)/$(1)_$(mode).sdc) $(5) --report $(6)/report.json \
  --signoff-liberty $(6)/liberty --out $(7) \
  --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --jobs $(THREADS)

handoff-sdc-core: $(CORE_SDC) $(CORE_CHECK_SPEF) | $(CORE_DIR)/6_final.odb
	@$(call check_handoff_sdc,fsc_core,$(CORE_FINAL_V),$(CORE_CHECK_SPEF),$(CORE_SDC_DIR),$(CORE_CHECK_LIBS),\
	  $(CORE_SIGNOFF),$(CHECKS)/handoff_sdc/fsc_core)

handoff-sdc-top: $(TOP_SDC) $(TOP_CHECK_SPEF) | $(TOP_DIR)/6_final.odb $(CORE_VIEWS)
	@$(call check_handoff_sdc,fsc_top,$(TOP_FINAL_V),$(TOP_CHECK_SPEF),$(TOP_SDC_DIR),$(TOP_CHECK_LIBS),\
	  $(TOP_SIGNOFF),$(CHECKS)/handoff_sdc/fsc_top)

# A small ring of registers with lumped parasitics. Its report holds the slacks that func.sdc and
# shift.sdc give, which the first run confirms, and func_bad.sdc shortens the func period by 10 ps.
HANDOFF_SDC_BAD := tests/cases/handoff_sdc_bad
HANDOFF_SDC_BAD_LIBS := $(foreach corner,$(CHECK_CORNERS),--libs $(corner) \
  $(filter %_SEQ_RVT_$(corner)_nldm_220123.lib %_INVBUF_RVT_$(corner)_nldm_220122.lib.gz,$(call asap7_libs,$(corner))))
handoff_sdc_bad = python3 scripts/handoff_sdc.py --level fsc_core --netlist $(HANDOFF_SDC_BAD)/netlist.v \
  --spef $(CHECKS)/handoff_sdc/bad/netlist.spef --sdc func=$(HANDOFF_SDC_BAD)/$(1).sdc --sdc shift=$(HANDOFF_SDC_BAD)/shift.sdc \
  $(HANDOFF_SDC_BAD_LIBS) --report $(HANDOFF_SDC_BAD)/report.json --out $(CHECKS)/handoff_sdc/bad/$(1) \
  --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --jobs $(THREADS)

handoff-sdc-bad:
	@mkdir -p $(CHECKS)/handoff_sdc/bad
	@python3 tests/cases/f2i_reserve_bad/parasitics.py $(HANDOFF_SDC_BAD)/netlist.v $(CHECKS)/handoff_sdc/bad/netlist.spef
	@$(call handoff_sdc_bad,func) > $(CHECKS)/handoff_sdc/bad/good.txt 2>&1 || { cat $(CHECKS)/handoff_sdc/bad/good.txt; \
	  echo "the unchanged constraints of the bad case must pass"; exit 1; }
	$(call expect_rejection,$(call handoff_sdc_bad,func_bad),$(CHECKS)/handoff_sdc/bad/bad.txt,\
	  $(HANDOFF_SDC_BAD)/expected_failures.txt,s|^FAIL  ([A-Za-z0-9_/]+):.*|\1|p)

# Flat timing of A0's routed cluster on a clock 59 ps short of its own must miss setup. The routed
# layout is read by path alone, so that the case never starts a layout run, and the report is
# removed first, so that a run that stops early leaves no old figures to be read.
FLAT_TIMING_BAD := $(CHECKS)/flat_timing/bad

flat-timing-bad: | $(TOP_DIR)/6_final.odb
	@mkdir -p $(FLAT_TIMING_BAD)
	@rm -f $(FLAT_TIMING_BAD)/func.rpt
	$(call expect_rejection,( $(call route,flow/flat_timing.tcl,$(FLAT_TIMING_BAD)/func.log,$(FLAT_TIMING) CLK_PERIOD=941 \
	  MODE=func REPORT=$(FLAT_TIMING_BAD)/func.rpt) ); status=$$?; cat $(FLAT_TIMING_BAD)/func.rpt; exit $$status,\
	  $(FLAT_TIMING_BAD)/check.txt,tests/cases/flat_timing_bad/expected_failures.txt,\
	  s/^([a-z]+ [a-z]+ (setup|hold)): worst -[0-9.]+ ps.* [1-9][0-9]* ends failing$$/\1/p)

# The release lists stand for a hand-off list that equals both releases, and must pass. A copy of
# release 1.1's list with one digit of the C0 core's GDS checksum changed must then fail on that file.
HANDOFF_COMPARE_BAD := $(CHECKS)/handoff_compare/bad
HANDOFF_COMPARE_RUN = $(MAKE) -s --no-print-directory handoff-compare HANDOFF_SUMS=$(HANDOFF_COMPARE_BAD)/SHA256SUMS

handoff-compare-bad:
	@rm -rf $(HANDOFF_COMPARE_BAD) && mkdir -p $(HANDOFF_COMPARE_BAD)
	@cat $(RELEASE_1_0_SUMS) $(RELEASE_1_1_SUMS) $(RELEASE_1_2_SUMS) > $(HANDOFF_COMPARE_BAD)/SHA256SUMS
	@sed -E '/  C0\/fsc_core\/fsc_core\.gds$$/ { s/^0/#/; s/^[1-9a-f]/0/; s/^#/1/ }' $(RELEASE_1_1_SUMS) \
	  > $(HANDOFF_COMPARE_BAD)/release-1.1.sha256
	@! cmp -s $(RELEASE_1_1_SUMS) $(HANDOFF_COMPARE_BAD)/release-1.1.sha256 || { echo "no checksum was changed"; exit 1; }
	@$(HANDOFF_COMPARE_RUN) > $(HANDOFF_COMPARE_BAD)/good.txt 2>&1 || { cat $(HANDOFF_COMPARE_BAD)/good.txt; \
	  echo "the unchanged release lists must pass"; exit 1; }
	$(call expect_rejection,$(HANDOFF_COMPARE_RUN) RELEASE_1_1_SUMS=$(HANDOFF_COMPARE_BAD)/release-1.1.sha256 || exit 1,\
	  $(HANDOFF_COMPARE_BAD)/check.txt,tests/cases/handoff_compare_bad/expected_failures.txt,s|^FAIL  ([A-Z][0-9]/.+)$$|\1|p)

# whole sign-off: A0 and B0 of every level from their sources to GDS and hand-off views, the sign-off
# command on each, then the project's own checks; every step runs, and the target fails at the end if
# any step failed. 'make signoff RELEASE=1' applies the release bars to all four configurations.
RELEASE ?=
SIGNOFF_ARGS := $(if $(RELEASE),--release)
.PHONY: signoff
signoff: handoff
	@status=0; \
	signoff run signoff/fsc_core.toml $(SIGNOFF_ARGS) --out build/signoff/fsc_core || status=1; \
	signoff run signoff/fsc_top.toml $(SIGNOFF_ARGS) --out build/signoff/fsc_top || status=1; \
	signoff run signoff/fsc_core-b0.toml $(SIGNOFF_ARGS) --out build/signoff/fsc_core-b0 || status=1; \
	signoff run signoff/fsc_top-b0.toml $(SIGNOFF_ARGS) --out build/signoff/fsc_top-b0 || status=1; \
	$(MAKE) --no-print-directory top-flat || status=1; \
	$(MAKE) --no-print-directory b0-top-flat || status=1; \
	$(MAKE) --no-print-directory -k checks checks-bad b0-checks || status=1; \
	exit $$status

# revision B0 and grades C0 and P0
include eco/b0.mk
include eco/b0_top.mk
include eco/grade.mk
include eco/c0.mk
include eco/p0.mk
include eco/d0.mk
include eco/d1.mk
include eco/power.mk
include eco/revision.mk
