# synthesis: gatesyn, place and route: laypnr, simulation: poppy, equivalence: eqcheck

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
SRAM_MASTERS := fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64

asap7_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(filter-out %_250407.lib.gz,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))

SYNTH_LIBS := $(call asap7_libs,SS)
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(ASAP7_LIB)/$(master).lib)
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(ASAP7)/lef/$(master).lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_EFFORT ?= medium

# $(call synthesize,top,sources,sdc,out_dir,macro_libs,kept_registers,extra_lefs)
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(5)' SYNTH_KEEP='$(6)' \
  SYNTH_LEFS='$(SYNTH_LEFS) $(7)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  gatesyn --run-record $(4)/synth.run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# $(call route,script,log,variables[,threads])
route = $(3) laypnr -no_splash -threads $(or $(4),$(THREADS)) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }

# $(call stream,def,gds,top,lefs,cell_gds,allowed_empty_cells,log)
stream = klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd top=$(3) -rd lefs='$(4)' \
  -rd cell_gds='$(5)' -rd allow_empty='$(6)' > $(7) 2>&1 || { tail -20 $(7); exit 1; }; tail -1 $(7)

# $(call draw,script,def,png,log)
draw = QT_QPA_PLATFORM=offscreen DEF=$(2) IMAGE=$(3) openroad -no_splash -exit $(1) > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

# $(call simulate,top,files,plusargs,log)
simulate = poppy sim --timescale 1ns/1ps $(2) --top $(1) $(3) > $(4) 2>&1; status=$$?; tail -20 $(4); exit $$status

# $(call simulate_from_x,top,files,cell_libraries,plusargs,log)
# four states from unknown registers, the cell libraries read as libraries, without timing
simulate_from_x = poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) $(2) \
  $(foreach library,$(3),-v $(library)) --top $(1) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# $(call prove,top,sources,netlist,work_dir,macro_libs,stages_dir)
prove = tools/equiv.sh $(1) $(4) $(3) $(6) '$(SYNTH_LIBS)' '$(5)' $(2)

# $(call shrink,png,small_png,size,note)
shrink = convert $(1) -resize $(3) -colors 64 -set comment '$(4)' $(2)
