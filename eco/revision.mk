# own figures of the spare-cell revisions: the spare inventory of D0 and D1, the masks that D1 changes at
# each level, and the length of D1's new nets
.PHONY: d0-figures d1-figures revision-figures-bad

REVISION_BAD := $(CHECKS)/revision_bad
GDS_LAYERS = cd $(CURDIR) && klayout -zz -r scripts/gds_layers.py -rd threads=$(THREADS)

# $(call spare_inventory,grade,grade_name)
define spare_inventory
build/$(1)/figures/spares.txt: build/fsc_core_$(1)/6_final.def build/fsc_top_$(1)/6_final.def scripts/spare_inventory.py
	@mkdir -p $$(@D)
	@python3 scripts/spare_inventory.py $$(wordlist 1,2,$$^) --csv build/$(1)/figures/spares.csv \
	  --run 'make $(1)-figures' > $$@.partial; status=$$$$?; cat $$@.partial; mv $$@.partial $$@; exit $$$$status
endef
$(eval $(call spare_inventory,d0,D0))
$(eval $(call spare_inventory,d1,D1))

d0-figures: build/d0/figures/spares.txt

# the D1 masks and nets, against D0 at each level
D1_FIGURES := build/d1/figures

$(D1_FIGURES)/%_layers.txt: build/%_d0/6_final.gds build/%_d1/6_final.gds scripts/gds_layers.py
	@mkdir -p $(@D)
	@$(GDS_LAYERS) -rd old=$< -rd new=$(word 2,$^) -rd top=$* > $@.partial; status=$$?; \
	  cat $@.partial; mv $@.partial $@; exit $$status

$(D1_FIGURES)/%_nets.txt: build/%_d0/6_final.def build/%_d1/6_final.def scripts/new_nets.py
	@mkdir -p $(@D)
	@python3 scripts/new_nets.py $< $(word 2,$^) > $@.partial; status=$$?; cat $@.partial; mv $@.partial $@; exit $$status

d1-figures: build/d1/figures/spares.txt $(foreach level,fsc_core fsc_top,$(D1_FIGURES)/$(level)_layers.txt \
  $(D1_FIGURES)/$(level)_nets.txt)

d0-checks: d0-figures power-figures-d0
d1-checks: d1-figures power-figures-d1

# one bad input for each script, written by a generator beside its expected failures
revision-figures-bad:
	@rm -rf $(REVISION_BAD) && mkdir -p $(REVISION_BAD)
	@python3 tests/revision_bad/make_cases.py $(REVISION_BAD)
	@klayout -zz -r tests/revision_bad/make_cases.py -rd out=$(REVISION_BAD) > $(REVISION_BAD)/streams.log 2>&1 \
	  || { cat $(REVISION_BAD)/streams.log; exit 1; }
	@python3 scripts/spare_inventory.py $(REVISION_BAD)/good_spares.def > $(REVISION_BAD)/good_spares.txt \
	  || { cat $(REVISION_BAD)/good_spares.txt; echo "the good spare case fails"; exit 1; }
	$(call expect_rejection,python3 scripts/spare_inventory.py $(REVISION_BAD)/bad_spares.def,\
	  $(REVISION_BAD)/spares.txt,tests/revision_bad/spares_failures.txt,s/^  FAIL  (island [0-9]+|revision): .*/\1/p)
	@python3 scripts/new_nets.py $(REVISION_BAD)/good_before.def $(REVISION_BAD)/good_after.def \
	  > $(REVISION_BAD)/good_nets.txt || { cat $(REVISION_BAD)/good_nets.txt; echo "the good net case fails"; exit 1; }
	$(call expect_rejection,python3 scripts/new_nets.py $(REVISION_BAD)/bad_before.def $(REVISION_BAD)/bad_after.def,\
	  $(REVISION_BAD)/nets.txt,tests/revision_bad/nets_failures.txt,s/^FAIL  ([^ :]+): [0-9]+ connections .*/\1/p)
	@$(GDS_LAYERS) -rd old=$(REVISION_BAD)/good_old.gds -rd new=$(REVISION_BAD)/good_new.gds -rd top=fsc_core \
	  > $(REVISION_BAD)/good_layers.txt || { cat $(REVISION_BAD)/good_layers.txt; echo "the good stream case fails"; exit 1; }
	$(call expect_rejection,$(GDS_LAYERS) -rd old=$(REVISION_BAD)/bad_old.gds -rd new=$(REVISION_BAD)/bad_new.gds \
	  -rd top=fsc_core,$(REVISION_BAD)/layers.txt,tests/revision_bad/layers_failures.txt,\
	  s/^FAIL  [0-9]+ (placements) .*/\1/p;s/^FAIL  base layers differ: ([0-9]+\/[0-9]+) .*/\1/p)

# D1's CLUSTER bit 3 at the register map's own ports, where a set and a clear can meet in one cycle;
# D0's map, which reads 0 there, is its failing case
.PHONY: d1-register-map d1-register-map-bad

d1-register-map: build/d1/src.stamp
	@sh eco/d1/register_map_bench.sh build/d1/src

d1-register-map-bad: build/d0/src.stamp
	@mkdir -p $(REVISION_BAD)
	$(call expect_rejection,sh eco/d1/register_map_bench.sh build/d0/src,$(REVISION_BAD)/register_map.txt,\
	  tests/revision_bad/register_map_failures.txt,s/.*FAIL: ([0-9]+ of [0-9]+) checks failed.*/\1/p)

d1-checks: d1-register-map

# Release command of D0 and D1: the hand-off sets of every grade, the released grades' checksums
# against their releases, the sign-off of D0's and then D1's two levels, the own checks of both and
# every failing case. Every step runs, and the target fails at the end if any step failed.
.PHONY: signoff-d0-d1
signoff-d0-d1: handoff
	@status=0; \
	$(MAKE) --no-print-directory handoff-compare || status=1; \
	$(MAKE) --no-print-directory d0-signoff || status=1; \
	$(MAKE) --no-print-directory d1-signoff || status=1; \
	$(MAKE) --no-print-directory -k d0-checks d1-checks checks-bad || status=1; \
	exit $$status
