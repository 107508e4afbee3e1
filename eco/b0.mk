# A0's build in $(CORE_DIR) is read here by path alone, so that no B0 target can rebuild it.
B0_SRC := build/b0/src
B0_DIR := build/fsc_core_b0
B0_PATCHES := eco/b0/rtl.patch eco/b0/model.patch eco/b0/bench.patch
B0_COPIED := rtl model tb tests sim

# the A0 list of core sources, and whatever the RTL patch adds
B0_NEW_RTL := $(patsubst b/%,%,$(filter b/rtl/%,$(shell sed -n 's/^+++ //p' eco/b0/rtl.patch)))
B0_CORE_RTL := $(sort $(addprefix $(B0_SRC)/,$(CORE_RTL) $(B0_NEW_RTL)))

.PHONY: b0-src b0-synth b0-eco b0-gds b0-views b0-signoff b0-scan-shift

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

# ECO on A0's routed core
# A0's database is read by path and stands here by its hash, so that make never weighs A0's own rules.
B0_ROUTE := LEVEL=fsc_core RESULTS=$(B0_DIR) THREADS=$(CORE_THREADS) START=$(CORE_DIR)
B0_FLOW := $(CORE_FLOW) flow/scan.tcl

b0-eco: $(B0_DIR)/6_final.odb
b0-gds: $(B0_DIR)/6_final.gds
b0-views: $(foreach view,slow typical fast,$(B0_DIR)/fsc_core_$(view).lib)

.PHONY: b0-start
$(B0_DIR)/start.sha256: b0-start
	@test -f $(CORE_DIR)/6_final.odb -a -f $(CORE_DIR)/6_final.v || { echo "no routed A0 core in $(CORE_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(CORE_DIR)/6_final.odb $(CORE_DIR)/6_final.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the new cells and their connections, from the B0 netlist between registers that both netlists hold
$(B0_DIR)/eco_cells.tcl: $(B0_DIR)/synth.v $(B0_DIR)/start.sha256 flow/eco/cone.py scripts/scan_shift.py
	@python3 flow/eco/cone.py --netlist $(B0_DIR)/synth.v --top fsc_core --start $(CORE_DIR)/6_final.v \
	  --module u_scalar.u_f2i_round --replace u_scalar.u_f2i_round.rounded=u_scalar.final_value \
	  --port 'sts_word[15]' --out $@

$(B0_DIR)/5_eco.stamp: $(B0_DIR)/eco_cells.tcl $(B0_DIR)/start.sha256 $(B0_FLOW) flow/eco/edit.tcl
	$(hash_inputs)
$(B0_DIR)/5_route.stamp: $(B0_DIR)/5_eco.stamp $(B0_FLOW) flow/eco/route.tcl
	$(hash_inputs)
$(B0_DIR)/6_final.stamp: $(B0_DIR)/5_route.stamp $(B0_FLOW) flow/fsc_core/final.tcl
	$(hash_inputs)

$(B0_DIR)/5_eco.odb: $(B0_DIR)/5_eco.stamp
	@echo "ECO of fsc_core B0: edit and global route"
	@$(call route,flow/eco/edit.tcl,$(B0_DIR)/5_eco.log,$(B0_ROUTE) CELLS=$(B0_DIR)/eco_cells.tcl,$(CORE_THREADS))
	@grep -h '^eco: .* added\|corner' $(B0_DIR)/5_eco.log | tail -5

$(B0_DIR)/5_route.odb: $(B0_DIR)/5_route.stamp | $(B0_DIR)/5_eco.odb
	@echo "ECO of fsc_core B0: detailed route"
	@$(call route,flow/eco/route.tcl,$(B0_DIR)/5_route.log,$(B0_ROUTE),$(CORE_THREADS))
	@grep -h '^route:' $(B0_DIR)/5_route.log

$(B0_DIR)/6_final.odb: $(B0_DIR)/6_final.stamp | $(B0_DIR)/5_route.odb
	@echo "ECO of fsc_core B0: final"
	@$(call route,flow/fsc_core/final.tcl,$(B0_DIR)/6_final.log,$(B0_ROUTE),$(CORE_THREADS))
	@cd $(B0_DIR)/reports && grep -H corner 6_final.corners.rpt | sed 's/.corners.rpt:/: /'

$(B0_DIR)/6_final.gds: $(B0_DIR)/6_final.stamp flow/gds.py | $(B0_DIR)/6_final.odb
	@echo "stream of fsc_core B0"
	@$(call stream,$(B0_DIR)/6_final.def,$@,fsc_core,$(CORE_LEFS),$(CELL_GDS),fake.*,$(B0_DIR)/gds.log)

# abstract and one timing view a corner, as for A0
B0_VIEWS := $(foreach view,slow typical fast,$(B0_DIR)/fsc_core_$(view).lib)
$(B0_DIR)/views.stamp: $(B0_DIR)/6_final.stamp $(CORE_FLOW) flow/abstract.tcl constraints/fsc_core.sdc
	$(hash_inputs)

$(B0_DIR)/fsc_core_slow.lib: CORNER := SS
$(B0_DIR)/fsc_core_typical.lib: CORNER := TT
$(B0_DIR)/fsc_core_fast.lib: CORNER := FF
$(B0_VIEWS): $(B0_DIR)/views.stamp | $(B0_DIR)/6_final.odb
	@echo "view of fsc_core B0 at $(CORNER)"
	@$(call route,flow/abstract.tcl,$(B0_DIR)/views_$(CORNER).log,$(B0_ROUTE) CORNER=$(CORNER),$(CORE_THREADS))
$(B0_DIR)/fsc_core.lef: $(B0_DIR)/fsc_core_slow.lib

b0-signoff: $(B0_DIR)/6_final.gds
	signoff run signoff/fsc_core-b0.toml --out build/signoff/fsc_core-b0

# scan shift through every chain of the B0 core, the new flop's chain one longer
B0_CHECKS := build/b0/checks
b0-scan-shift: $(CHECKS)/cells.stamp | $(B0_DIR)/6_final.odb
	$(call scan_shift,$(B0_CHECKS)/scan_shift,fsc_core_scan_tb,tb/scan/fsc_core_scan_tb.sv $(B0_DIR)/6_final.v,\
	  --netlist $(B0_DIR)/6_final.v --top fsc_core --chains 4 --clocks clk)
	@python3 scripts/scan_shift.py check --chains $(B0_CHECKS)/scan_shift/chains.txt --log $(B0_CHECKS)/scan_shift/shift.log
