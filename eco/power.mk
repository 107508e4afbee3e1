# own power figures of B0, P0, D0 and D1, beside their core sign-off's; all run B0's locked core bench
POWER_BENCH := build/b0/src/tb/fsc_core_tb.sv
POWER_LIBS := $(call asap7_libs,TT)

# a grade's core sources, listed once its tree is there
power_rtl = $(sort $(wildcard $(1)/rtl/common/*.sv $(1)/rtl/arith/*.sv $(1)/rtl/core/*.sv))

.PHONY: power-figures-b0 power-figures-p0 power-figures-d0 power-figures-d1 power-figures-bad

# The figures read a grade's tree, routed core, parasitics and sign-off outputs, and build none of
# them, apart from the trees of P0, D0 and D1, so that no figure can start a step of a released grade.
# $(call power_figures,grade,grade_name,source_stamp)
define power_figures
POWER_$(2) := build/$(1)/power
POWER_$(2)_CORE := build/fsc_core_$(1)
POWER_$(2)_SIGNOFF := build/signoff/fsc_core-$(1)
POWER_$(2)_VIEWS := $$(foreach index,0 1 2,$$(POWER_$(2)_SIGNOFF)/power/macro$$(index).lib)

power-figures-$(1): $$(POWER_$(2))/sram_duty.tsv $$(POWER_$(2))/gating.tsv $$(POWER_$(2))/idle.tsv
	@for table in $$^; do sed -n 1p $$$$table; grep -v '^#' $$$$table | column -t -s "$$$$(printf '\t')"; done

# SRAM clock duty on the RTL
$$(POWER_$(2))/sram_duty.tsv: tb/power/sram_clock_monitor.sv scripts/power_duty.py $$(SRAM_MODELS) $(3)
	@test -f build/$(1)/src.stamp || { echo "no sources of $(2) in build/$(1)/src"; exit 1; }
	@mkdir -p $$(@D)
	@$$(call simulate,fsc_core_tb,$$(call power_rtl,build/$(1)/src) $$(SRAM_MODELS) $$(CELL_MODELS) $$(POWER_BENCH) \
	  tb/power/sram_clock_monitor.sv,+test=workload +seed=1,$$(@D)/workload.log)
	@python3 scripts/power_duty.py --log $$(@D)/workload.log --grade $(2) --run 'make power-figures-$(1)' --out $$@

# flops behind clock gates, with the clock duty of the sign-off's activity
$$(POWER_$(2))/gating.tsv: $$(POWER_$(2)_CORE)/6_final.v $$(POWER_$(2)_SIGNOFF)/activity/activity.tcl scripts/power_gating.py
	@mkdir -p $$(@D)
	@python3 scripts/power_gating.py --netlist $$< --activity $$(word 2,$$^) --grade $(2) \
	  --run 'make power-figures-$(1)' --out $$@ --gates $$(@D)/gates.tsv

# idle after reset: a gate-level run that dumps the core, then the power of that window
$$(POWER_$(2))/idle.vcd: $$(POWER_$(2)_CORE)/6_final.v tb/power/fsc_core_idle_tb.sv $$(SRAM_MODELS) $$(CHECKS)/cells.stamp
	@mkdir -p $$(@D)
	@$$(call simulate_from_x,fsc_core_idle_tb,$$< $$(SRAM_MODELS) tb/power/fsc_core_idle_tb.sv,$$(GATE_MODELS),\
	  +vcd=$$@.partial,$$(@D)/idle.log)
	@mv $$@.partial $$@

$$(POWER_$(2))/idle.tsv: $$(POWER_$(2))/idle.vcd $$(POWER_$(2)_CORE)/6_final.v $$(POWER_$(2)_VIEWS) scripts/power_idle.tcl
	@test -f $$(POWER_$(2)_CORE)/fsc_core.spef || { echo "no hand-off parasitics of $(2) in $$(POWER_$(2)_CORE)"; exit 1; }
	@NETLIST=$$(POWER_$(2)_CORE)/6_final.v SPEF=$$(POWER_$(2)_CORE)/fsc_core.spef LEFS='$$(SYNTH_LEFS)' \
	  LIBS='$$(POWER_LIBS) $$(POWER_$(2)_VIEWS)' SIM_LOG=$$(@D)/idle.log VCD=$$< SCOPE=fsc_core_idle_tb/u_dut \
	  GRADE=$(2) RUN='make power-figures-$(1)' OUT=$$@ openroad -no_splash -threads $$(THREADS) -exit scripts/power_idle.tcl \
	  > $$(@D)/idle_power.log 2>&1 || { tail -30 $$(@D)/idle_power.log; exit 1; }
endef

$(eval $(call power_figures,b0,B0,))
$(eval $(call power_figures,p0,P0,build/p0/src.stamp))
$(eval $(call power_figures,d0,D0,build/d0/src.stamp))
$(eval $(call power_figures,d1,D1,build/d1/src.stamp))

# one bad input for each script
POWER_BAD := $(CHECKS)/power_bad
POWER_BAD_LIBS := $(filter %_SEQ_RVT_TT_nldm_220123.lib %_INVBUF_RVT_TT_nldm_220122.lib.gz,$(POWER_LIBS))

power-figures-bad:
	@mkdir -p $(POWER_BAD)
	$(call expect_rejection,python3 scripts/power_duty.py --log tests/cases/power_duty_bad/workload.log --grade bad \
	  --run 'make power-figures-bad' --out $(POWER_BAD)/sram_duty.tsv,$(POWER_BAD)/duty.txt,\
	  tests/cases/power_duty_bad/expected_failures.txt,s/^FAIL  ([^:]+):.*/\1/p)
	$(call expect_rejection,python3 scripts/power_gating.py --netlist tests/cases/power_gating_bad/netlist.v \
	  --activity tests/cases/power_gating_bad/activity.tcl --grade bad --run 'make power-figures-bad' \
	  --out $(POWER_BAD)/gating.tsv --gates $(POWER_BAD)/gates.tsv,$(POWER_BAD)/gating.txt,\
	  tests/cases/power_gating_bad/expected_failures.txt,s/^FAIL  ([^:]+):.*/\1/p)
	$(call expect_rejection,NETLIST=tests/cases/power_idle_bad/netlist.v SPEF=tests/cases/power_idle_bad/parasitics.spef \
	  LEFS='$(SYNTH_LEFS)' LIBS='$(POWER_BAD_LIBS)' SIM_LOG=tests/cases/power_idle_bad/idle.log \
	  VCD=tests/cases/power_idle_bad/idle.vcd SCOPE=idle_tb/u_dut GRADE=bad RUN='make power-figures-bad' \
	  OUT=$(POWER_BAD)/idle.tsv openroad -no_splash -threads 1 -exit scripts/power_idle.tcl,\
	  $(POWER_BAD)/idle.txt,tests/cases/power_idle_bad/expected_failures.txt,s/^FAIL  ([^:]+):.*/\1/p)
