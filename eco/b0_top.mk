# Revision B0 of the top: A0's netlist, placement and wiring, with the B0 core's abstract, timing
# views and GDS. A0's top is only read here and never rebuilt.
B0_TOP_DIR := build/fsc_top_b0
B0_TOP_KEPT := synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef
B0_TOP_LEFS := $(filter-out $(abspath $(CORE_DIR)/fsc_core.lef),$(TOP_LEFS)) $(abspath $(B0_DIR)/fsc_core.lef)

.PHONY: b0-top-start b0-top-gds b0-top-views b0-top-flat b0-top-scan-shift b0-top-signoff

b0-top-gds: $(B0_TOP_DIR)/6_final.gds
b0-top-views: $(foreach view,slow typical fast,$(B0_TOP_DIR)/fsc_top_$(view).lib)

# A0's files stand here by their hash, so that make never weighs A0's own rules.
$(B0_TOP_DIR)/start.sha256: b0-top-start
	@for file in $(B0_TOP_KEPT); do test -f $(TOP_DIR)/$$file || { echo "no routed A0 top: $(TOP_DIR)/$$file"; exit 1; }; done
	@mkdir -p $(@D)
	@cd $(TOP_DIR) && sha256sum $(B0_TOP_KEPT) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_TOP_DIR)/kept.stamp: $(B0_TOP_DIR)/start.sha256
	@for file in $(B0_TOP_KEPT); do cp $(TOP_DIR)/$$file $(B0_TOP_DIR)/$$file; done
	@mkdir -p $(B0_TOP_DIR)/reports
	@touch $@

# stream with the B0 core's layout in every core instance
$(B0_TOP_DIR)/6_final.gds: $(B0_TOP_DIR)/kept.stamp $(B0_DIR)/6_final.gds flow/fsc_top/stream.py flow/gds.py
	@echo "stream of fsc_top B0"
	@klayout -zz -r flow/fsc_top/stream.py -rd def_file=$(B0_TOP_DIR)/6_final.def -rd gds_file=$@ -rd top=fsc_top \
	  -rd lefs='$(B0_TOP_LEFS)' -rd cell_gds='$(CELL_GDS)' -rd blocks='fsc_core=$(B0_DIR)/6_final.gds' \
	  -rd allow_empty='fake.*' > $(B0_TOP_DIR)/gds.log 2>&1 || { tail -20 $(B0_TOP_DIR)/gds.log; exit 1; }
	@grep '^gds: \(fsc_core\|wrote\)' $(B0_TOP_DIR)/gds.log

# abstract and one timing view a corner, each on the B0 core's view of that corner
B0_TOP_ROUTE := LEVEL=fsc_top RESULTS=$(B0_TOP_DIR) THREADS=$(TOP_THREADS) CORE_LEF=$(B0_DIR)/fsc_core.lef \
  CORE_FAST_LIB=$(B0_DIR)/fsc_core_fast.lib LAYOUT_SETTINGS=tools/top_layout.tcl

$(B0_TOP_DIR)/fsc_top_slow.lib: CORNER := SS
$(B0_TOP_DIR)/fsc_top_typical.lib: CORNER := TT
$(B0_TOP_DIR)/fsc_top_fast.lib: CORNER := FF
$(B0_TOP_DIR)/fsc_top_%.lib: $(B0_TOP_DIR)/kept.stamp $(B0_DIR)/fsc_core_%.lib $(TOP_FLOW) flow/abstract.tcl \
  constraints/fsc_top.sdc | $(B0_DIR)/fsc_core_fast.lib
	@echo "view of fsc_top B0 at $(CORNER)"
	@$(call route,flow/abstract.tcl,$(B0_TOP_DIR)/views_$(CORNER).log,$(B0_TOP_ROUTE) CORNER=$(CORNER) \
	  CORE_LIB=$(B0_DIR)/fsc_core_$*.lib,$(TOP_THREADS))
$(B0_TOP_DIR)/fsc_top.lef: $(B0_TOP_DIR)/fsc_top_slow.lib

b0-top-signoff: $(B0_TOP_DIR)/6_final.gds
	signoff run signoff/fsc_top-b0.toml --out build/signoff/fsc_top-b0

# flat timing of the B0 cluster, from A0's top and the B0 core
B0_FLAT_TIMING := LEVEL=fsc_top RESULTS=$(B0_TOP_DIR) TOP_NETLIST=$(B0_TOP_DIR)/6_final.v \
  TOP_SPEF=$(B0_TOP_DIR)/6_final.spef CORE_NETLIST=$(B0_DIR)/6_final.v CORE_SPEF=$(B0_DIR)/6_final.spef
b0-top-flat: $(B0_TOP_DIR)/kept.stamp | $(B0_DIR)/6_final.odb
	@$(call route,flow/flat_timing.tcl,$(B0_TOP_DIR)/flat_func.log,$(B0_FLAT_TIMING) MODE=func \
	  REPORT=$(B0_TOP_DIR)/reports/flat_func.rpt,$(TOP_THREADS))
	@$(call route,flow/flat_timing.tcl,$(B0_TOP_DIR)/flat_shift.log,$(B0_FLAT_TIMING) MODE=shift \
	  REPORT=$(B0_TOP_DIR)/reports/flat_shift.rpt,$(TOP_THREADS))
	@grep -h "worst" $(B0_TOP_DIR)/reports/flat_func.rpt $(B0_TOP_DIR)/reports/flat_shift.rpt | grep -v u_core

# scan shift through the top's 33 chains, with the B0 cores
b0-top-scan-shift: $(CHECKS)/cells.stamp $(B0_TOP_DIR)/kept.stamp | $(B0_DIR)/6_final.odb
	$(call scan_shift,$(B0_CHECKS)/scan_shift_top,fsc_top_scan_tb,tb/scan/fsc_top_scan_tb.sv $(B0_TOP_DIR)/6_final.v \
	  $(B0_DIR)/6_final.v,--netlist $(B0_TOP_DIR)/6_final.v --block $(B0_DIR)/6_final.v --top fsc_top --chains 33 \
	  --clocks clk pclk)
	@python3 scripts/scan_shift.py check --chains $(B0_CHECKS)/scan_shift_top/chains.txt \
	  --log $(B0_CHECKS)/scan_shift_top/shift.log

# stand-alone constraints and hand-off parasitics of B0, as for A0
B0_CORE_SDC := $(foreach mode,$(MODES),$(B0_DIR)/fsc_core_$(mode).sdc)
B0_TOP_SDC := $(foreach mode,$(MODES),$(B0_TOP_DIR)/fsc_top_$(mode).sdc)

$(B0_DIR)/fsc_core_%.sdc: $(B0_DIR)/6_final.stamp constraints/fsc_core.sdc flow/handoff_sdc.tcl flow/common.tcl \
  | $(B0_DIR)/6_final.odb
	@$(call route,flow/handoff_sdc.tcl,$(@D)/fsc_core_$*.log,LEVEL=fsc_core RESULTS=$(B0_DIR) MODE=$* OUTPUT=$@ THREADS=$(THREADS))
	@grep '^hand-off constraints:' $(@D)/fsc_core_$*.log

$(B0_TOP_DIR)/fsc_top_%.sdc: $(B0_TOP_DIR)/kept.stamp $(B0_DIR)/views.stamp constraints/fsc_top.sdc flow/handoff_sdc.tcl \
  flow/common.tcl flow/top_common.tcl | $(B0_DIR)/fsc_core_slow.lib $(B0_DIR)/fsc_core_typical.lib $(B0_DIR)/fsc_core_fast.lib
	@$(call route,flow/handoff_sdc.tcl,$(@D)/fsc_top_$*.log,LEVEL=fsc_top RESULTS=$(B0_TOP_DIR) MODE=$* OUTPUT=$@ \
	  THREADS=$(THREADS) CORE_LIB=$(B0_DIR)/fsc_core_slow.lib CORE_FAST_LIB=$(B0_DIR)/fsc_core_fast.lib CORE_VIEW_DIR=$(B0_DIR))
	@grep '^hand-off constraints:' $(@D)/fsc_top_$*.log

$(B0_DIR)/fsc_core.spef: $(B0_DIR)/6_final.stamp flow/handoff_spef.tcl | $(B0_DIR)/6_final.odb
	@echo "parasitics of fsc_core B0"
	$(call extract,$(B0_DIR)/6_final.def,$@,$(@D)/fsc_core_spef.log)

$(B0_TOP_DIR)/fsc_top.spef: $(B0_TOP_DIR)/kept.stamp flow/handoff_spef.tcl | $(B0_DIR)/fsc_core.lef
	@echo "parasitics of fsc_top B0"
	$(call extract,$(B0_TOP_DIR)/6_final.def,$@,$(@D)/fsc_top_spef.log,CORE_LEF=$(B0_DIR)/fsc_core.lef)

.PHONY: b0-handoff-views
b0-handoff-views: b0-gds b0-views $(B0_CORE_SDC) $(B0_DIR)/fsc_core.spef b0-top-gds b0-top-views $(B0_TOP_SDC) \
  $(B0_TOP_DIR)/fsc_top.spef

# the project's own checks on B0: scan shift through every chain of both levels, four-state outputs
# after reset, the F2I stage's setup slack after the change, the SLVT share and the hand-off constraints
.PHONY: b0-checks b0-four-state b0-f2i-slack b0-vt b0-handoff-sdc
b0-checks: b0-scan-shift b0-top-scan-shift b0-four-state b0-f2i-slack b0-vt b0-handoff-sdc

B0_TOP_RTL := $(addprefix $(B0_SRC)/,$(TOP_RTL))

b0-four-state: $(CHECKS)/cells.stamp build/b0/src.stamp | $(B0_DIR)/6_final.odb
	@mkdir -p $(B0_CHECKS)/four_state
	@$(call simulate_from_x,fsc_core_xcheck_tb,$(B0_CORE_RTL) $(SRAM_MODELS) $(XCHECK_BENCH) tb/xcheck/fsc_core_xcheck_tb.sv,\
	  $(GATE_MODELS),,$(B0_CHECKS)/four_state/fsc_core_rtl.log)
	@$(call simulate_from_x,fsc_top_xcheck_tb,$(sort $(B0_CORE_RTL) $(B0_TOP_RTL)) $(SRAM_MODELS) $(XCHECK_BENCH) \
	  tb/xcheck/fsc_top_xcheck_tb.sv,$(GATE_MODELS),,$(B0_CHECKS)/four_state/fsc_top_rtl.log)
	@$(call simulate_from_x,fsc_core_xcheck_tb,$(B0_DIR)/6_final.v $(SRAM_MODELS) $(XCHECK_BENCH) tb/xcheck/fsc_core_xcheck_tb.sv,\
	  $(GATE_MODELS),,$(B0_CHECKS)/four_state/fsc_core_netlist.log)
	@python3 scripts/four_state.py fsc_core:$(B0_CHECKS)/four_state/fsc_core_rtl.log \
	  fsc_top:$(B0_CHECKS)/four_state/fsc_top_rtl.log fsc_core:$(B0_CHECKS)/four_state/fsc_core_netlist.log

# B0 spends the A0 reserve on the rounding, so its final stage needs only positive slack
b0-f2i-slack: | $(B0_DIR)/6_final.odb
	@mkdir -p $(B0_CHECKS)/f2i_slack
	@$(call route,scripts/f2i_reserve.tcl,$(B0_CHECKS)/f2i_slack/timing.log,NETLIST=$(B0_DIR)/6_final.v \
	  SPEF=$(B0_DIR)/6_final.spef SDC=constraints/fsc_core.sdc LEFS='$(SYNTH_LEFS)' LIBS='$(F2I_LIBS)' RESERVE_PS=0 \
	  REPORT=$(B0_CHECKS)/f2i_slack/paths.rpt,4)
	@grep -E '^(PASS|FAIL|      )' $(B0_CHECKS)/f2i_slack/timing.log

b0-vt: | $(B0_DIR)/6_final.odb
	@python3 scripts/check_vt.py $(B0_DIR)/6_final.v

b0-handoff-sdc: $(B0_CORE_SDC) $(B0_DIR)/fsc_core.spef $(B0_TOP_SDC) $(B0_TOP_DIR)/fsc_top.spef | $(B0_DIR)/6_final.odb
	@$(call check_handoff_sdc,fsc_core,$(B0_DIR)/6_final.v,$(B0_DIR)/fsc_core.spef,$(B0_DIR),$(CORE_CHECK_LIBS),\
	  build/signoff/fsc_core-b0,$(B0_CHECKS)/handoff_sdc/fsc_core)
	@$(call check_handoff_sdc,fsc_top,$(B0_TOP_DIR)/6_final.v,$(B0_TOP_DIR)/fsc_top.spef,$(B0_TOP_DIR),$(B0_TOP_CHECK_LIBS),\
	  build/signoff/fsc_top-b0,$(B0_CHECKS)/handoff_sdc/fsc_top)
B0_TOP_CHECK_LIBS := $(foreach index,1 2 3,--libs $(word $(index),$(CHECK_CORNERS)) \
  $(call asap7_libs,$(word $(index),$(CHECK_CORNERS))) $(B0_DIR)/fsc_core_$(word $(index),$(CORE_VIEW_NAMES)).lib)
