# ============================================================================
# eco.mk: masked-equality ECO of the closed match slice
# ============================================================================

# The frozen slice's sources stay as they are. The ECO works on a patched
# copy in its own build folder, whose build/match_slice link points back at
# that folder, so that the flow's scripts run there unchanged.
ECO_LEVEL   := match_slice_eco
ECO_BUILD   := $(BUILD)/$(ECO_LEVEL)
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_TREES   := rtl tb models designs constraints flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Start of the ECO: the closed slice's final layout
ECO_START ?= $(BUILD)/match_slice

# Stamps of the stages run in the patched copy are taken inside it, so that
# the scripts and RTL that they hash are the patched ones
ECO_STAMP = cd $(ECO_SOURCE) && $(STAMP) $(abspath $@)

.PHONY: eco-source eco-synth eco-layout eco-gds eco-touch eco-touch-case eco-signoff eco-ci

eco-source: $(ECO_SOURCE)/applied
eco-synth:  $(ECO_BUILD)/1_synth.v
eco-layout: $(ECO_BUILD)/final.odb
eco-gds:    $(ECO_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(ECO_BUILD)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f))

# Every hunk must apply exactly, without fuzz, or the copy is not made
$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/build
	cp -r $(ECO_TREES) $(ECO_SOURCE)/
	ln -s $(abspath $(ECO_BUILD)) $(ECO_SOURCE)/build/match_slice
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(abspath $$patch) \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of equivalence
# ----------------------------------------------------------------------------

$(ECO_BUILD)/synth.stamp: FORCE | $(ECO_SOURCE)/applied
	@$(ECO_STAMP) $(SCRIPTS)/synth.tcl $(call common,match_slice) --design designs/match_slice.json

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.stamp
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice $(YOSYS) -c flow/scripts/synth.tcl,../1_synth.log)
	cp $(ECO_BUILD)/synth.v $@
	cat $(ECO_BUILD)/synth_cells.txt

# ----------------------------------------------------------------------------
# Layout: the netlist change on the routed start, then GDS
# ----------------------------------------------------------------------------

# The script reads only the start database, but it carries out the patched
# RTL, so a change to that RTL makes the ECO again
$(ECO_BUILD)/eco.stamp: FORCE | $(ECO_SOURCE)/applied $(ECO_START)/final.odb $(ECO_START)/6_final.spef
	@$(ECO_STAMP) $(SCRIPTS)/eco_masked.tcl $(SCRIPTS)/fill.tcl $(call loaded,match_slice) \
	  $(abspath $(ECO_START))/final.odb $(abspath $(ECO_START))/6_final.spef --design designs/match_slice.json

$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/eco.stamp
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice ECO_START=$(abspath $(ECO_START)) \
	  $(OPENROAD) flow/scripts/eco_masked.tcl,../eco_masked.log)
	grep "^eco_masked:" $(ECO_BUILD)/eco_masked.log

# Hand-off files and the timing after the change, by the flow's final stage
$(ECO_BUILD)/final.stamp: FORCE | $(ECO_BUILD)/5_3_eco.odb
	@$(ECO_STAMP) $(SCRIPTS)/final.tcl $(call loaded,match_slice) $(abspath $(ECO_BUILD))/5_3_eco.odb

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice $(OPENROAD) flow/scripts/final.tcl,../6_final.log)

$(ECO_BUILD)/gds.stamp: FORCE | $(ECO_BUILD)/final.odb
	@$(ECO_STAMP) $(SCRIPTS)/gds.sh $(SCRIPTS)/stream.py $(abspath $(ECO_BUILD))/6_final.def

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice bash flow/scripts/gds.sh,../6_gds.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Share of the start's instances that the ECO added, removed, resized,
# moved or reconnected, against the specification's 5%, and the checks on
# its bad inputs
eco-touch: $(ECO_BUILD)/final.odb
	$(PYTHON) scripts/eco_touch.py $(ECO_START)/6_final.def $(ECO_BUILD)/6_final.def

eco-touch-case:
	$(PYTHON) scripts/eco_touch.py tests/cases/eco_touch_start.def tests/cases/eco_touch_moved.def; \
	  test $$? -eq 1 && echo "caught  eco_touch moved cells"
	$(PYTHON) scripts/eco_touch.py tests/cases/eco_touch_start.def tests/cases/eco_touch_rewired.def; \
	  test $$? -eq 1 && echo "caught  eco_touch rewired cells"

eco-signoff: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/final.gds eco-touch eco-touch-case
	$(SIGNOFF) run signoff/$(ECO_LEVEL).toml -D start=$(ECO_START)

# The full sign-off run takes the ECO in
signoff: eco-signoff

# Sources only: bench, mutants and coverage of the patched copy, for the
# slice and for the top that holds it; continuous integration runs both
eco-ci: $(ECO_SOURCE)/applied
	$(SIGNOFF) run signoff/$(ECO_LEVEL).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci_$(ECO_LEVEL)
	$(SIGNOFF) run signoff/moat_egret_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci_moat_egret_eco

ci: eco-ci

# ----------------------------------------------------------------------------
# The ECO slice's abstract and timing views
# ----------------------------------------------------------------------------

# The LEF and one timing model a corner, each corner in a session of its
# own, by the flow's abstract script run in the patched copy
ECO_ABSTRACT := $(ECO_BUILD)/views/match_slice.lef \
  $(foreach corner,slow typical fast,$(ECO_BUILD)/views/match_slice_$(corner).lib)

.PHONY: eco-abstract eco-top-gds eco-top-signoff eco-flat-sta eco-views

eco-abstract: $(ECO_ABSTRACT)

$(ECO_BUILD)/abstract.stamp: FORCE | $(ECO_BUILD)/final.odb
	@$(ECO_STAMP) $(SCRIPTS)/abstract.tcl $(call loaded,match_slice) \
	  $(abspath $(ECO_BUILD))/final.odb $(abspath $(ECO_BUILD))/6_final.spef

$(ECO_ABSTRACT) &: $(ECO_BUILD)/abstract.stamp
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice CORNER=SS $(OPENROAD) flow/scripts/abstract.tcl,../abstract_slow.log)
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice CORNER=TT $(OPENROAD) flow/scripts/abstract.tcl,../abstract_typical.log)
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice CORNER=FF $(OPENROAD) flow/scripts/abstract.tcl,../abstract_fast.log)

# The hand-off models, with the clock port undriven (views.mk)
ECO_HANDOFF_MODELS := $(foreach corner,slow typical fast,$(ECO_BUILD)/views_handoff/match_slice_$(corner).lib)

$(ECO_BUILD)/abstract_handoff.stamp: FORCE | $(ECO_BUILD)/final.odb
	@$(ECO_STAMP) $(SCRIPTS)/abstract.tcl $(call loaded,match_slice) \
	  $(abspath $(ECO_BUILD))/final.odb $(abspath $(ECO_BUILD))/6_final.spef

$(ECO_HANDOFF_MODELS) &: $(ECO_BUILD)/abstract_handoff.stamp
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice CORNER=SS CLOCK_DRIVE=ideal VIEWS=build/match_slice/views_handoff $(OPENROAD) flow/scripts/abstract.tcl,../abstract_handoff_slow.log)
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice CORNER=TT CLOCK_DRIVE=ideal VIEWS=build/match_slice/views_handoff $(OPENROAD) flow/scripts/abstract.tcl,../abstract_handoff_typical.log)
	cd $(ECO_SOURCE) && $(call run,LEVEL=match_slice CORNER=FF CLOCK_DRIVE=ideal VIEWS=build/match_slice/views_handoff $(OPENROAD) flow/scripts/abstract.tcl,../abstract_handoff_fast.log)

$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.def: $(ECO_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# The top with the ECO slice
# ----------------------------------------------------------------------------

# The ECO keeps the slice's outline, pins and pin order, so the top's
# routed layout stands as it is. The folder below is laid out as the
# flow's build folder, with the top's final files, the ECO slice and the
# delivery partition, so that gds.sh and flat_sta.tcl run on it unchanged.
# The DEF is a copy, not a link: the GDS's technology file finds its LEFs
# relative to the DEF's folder.
ECO_TOP := $(BUILD)/moat_egret_eco

# The links are made again in place, so that the stamps and the GDS kept in
# the folder stand while the top's DEF is the same
$(ECO_TOP)/linked.stamp: FORCE | $(BUILD)/moat_egret/final.odb $(ECO_BUILD)/final.odb
	@$(STAMP) $@ $(BUILD)/moat_egret/6_final.def

$(ECO_TOP)/linked: $(ECO_TOP)/linked.stamp
	rm -rf $(ECO_TOP)/src
	mkdir -p $(ECO_TOP)/src/build
	ln -s $(abspath flow) $(ECO_TOP)/src/flow
	ln -s $(abspath $(ECO_TOP)) $(ECO_TOP)/src/build/moat_egret
	ln -s $(abspath $(ECO_BUILD)) $(ECO_TOP)/src/build/match_slice
	ln -s $(abspath $(BUILD)/delivery) $(ECO_TOP)/src/build/delivery
	for file in final.odb 6_final.v 6_final.spef; do \
	  ln -sfn $(abspath $(BUILD)/moat_egret)/$$file $(ECO_TOP)/$$file; done
	cp $(BUILD)/moat_egret/6_final.def $(ECO_TOP)/6_final.def
	touch $@

eco-top-gds: $(ECO_TOP)/final.gds

ECO_TOP_BLOCKS := $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/match_slice.lef \
  $(BUILD)/delivery/final.gds $(BUILD)/delivery/views/delivery.lef

$(ECO_TOP)/gds.stamp: FORCE | $(ECO_TOP)/linked $(ECO_TOP_BLOCKS)
	@$(STAMP) $@ $(SCRIPTS)/gds.sh $(SCRIPTS)/stream.py $(ECO_TOP)/6_final.def $(ECO_TOP_BLOCKS)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	cd $(ECO_TOP)/src && $(call run,LEVEL=moat_egret bash flow/scripts/gds.sh,../6_gds.log)

# The top signed off again with the ECO slice in all four placements: its
# levels check reads the ECO slice's own sign-off run, so that run comes
# first (make -o eco-signoff skips it when it has already been made)
eco-top-signoff: $(ECO_TOP)/final.gds $(ECO_BUILD)/1_synth.v eco-signoff
	$(SIGNOFF) run signoff/moat_egret_eco.toml

# Flat timing over the top, the four ECO slice placements and delivery,
# with extracted parasitics at SS and FF
eco-flat-sta: $(ECO_TOP)/linked
	status=0; for corner in slow fast; do for mode in $(MODES); do \
	  CORNER=$$corner MODE=$$mode FLAT_DIR=$(ECO_TOP)/src/build REPORT_DIR=$(BUILD)/flat_sta_eco/$${corner}_$$mode \
	    taskset -c $(CPUS) sta -exit -no_init -threads $(THREADS) scripts/flat_sta.tcl \
	    > $(BUILD)/flat_sta_eco_$${corner}_$$mode.log 2>&1 || { tail -20 $(BUILD)/flat_sta_eco_$${corner}_$$mode.log; status=1; }; \
	done; done; exit $$status

signoff: eco-top-signoff eco-flat-sta

# ----------------------------------------------------------------------------
# Hand-off views of the ECO slice and of the top that holds it
# ----------------------------------------------------------------------------

# Written beside their place and checked before they are moved there, as
# views.mk does for the frozen levels. The top's netlist, parasitics and
# constraints are the frozen top's (moat_egret-views); only its GDS differs.
ECO_HANDOFF        := $(HANDOFF)/match_slice_eco
ECO_HANDOFF_STAMPS := $(ECO_BUILD)/handoff

define eco_copy
$(ECO_HANDOFF_STAMPS)/$(notdir $(1)).stamp: FORCE | $(2)
	@$(STAMP) $$@ $(SCRIPTS)/check_view.py $(2)

$(1): $(ECO_HANDOFF_STAMPS)/$(notdir $(1)).stamp
	@mkdir -p $$(@D)
	cp $(2) $$@.part
	$(CHECK_VIEW) $(3) $$@.part $(4)
	mv $$@.part $$@
endef

$(eval $(call eco_copy,$(ECO_HANDOFF)/match_slice.gds,$(ECO_BUILD)/final.gds,gds,match_slice))
$(eval $(call eco_copy,$(ECO_HANDOFF)/match_slice.lef,$(ECO_BUILD)/views/match_slice.lef,lef,match_slice))
$(eval $(call eco_copy,$(ECO_HANDOFF)/match_slice.v,$(ECO_BUILD)/6_final.v,v,match_slice))
$(foreach corner,$(CORNERS),$(eval $(call eco_copy,$(ECO_HANDOFF)/match_slice_$(corner).lib,$(ECO_BUILD)/views_handoff/match_slice_$(corner).lib,lib,match_slice_$(corner))))
$(eval $(call eco_copy,$(HANDOFF)/moat_egret_eco/moat_egret.gds,$(ECO_TOP)/final.gds,gds,moat_egret))

define eco_spef
$(ECO_HANDOFF_STAMPS)/match_slice_$(1).spef.stamp: FORCE | $(ECO_BUILD)/6_final.spef
	@$(STAMP) $$@ $(SCRIPTS)/check_view.py $(ECO_BUILD)/6_final.spef

$(ECO_HANDOFF)/match_slice_$(1).spef: $(ECO_HANDOFF_STAMPS)/match_slice_$(1).spef.stamp
	@mkdir -p $$(@D)
	{ head -n 1 $(ECO_BUILD)/6_final.spef; \
	  echo "// Corner $(1): the kit's one extraction rule set, the same parasitics as every other corner"; \
	  tail -n +2 $(ECO_BUILD)/6_final.spef; } > $$@.part
	$(CHECK_VIEW) spef $$@.part match_slice
	mv $$@.part $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_spef,$(corner))))

define eco_sdc
$(ECO_HANDOFF_STAMPS)/match_slice_$(1).sdc.stamp: FORCE | $(ECO_BUILD)/final.odb $(ECO_BUILD)/6_final.spef
	@$$(ECO_STAMP) $(SCRIPTS)/write_sdc.tcl $(call loaded,match_slice) $(abspath $(SCRIPTS))/check_view.py \
	  $(abspath $(ECO_BUILD))/final.odb $(abspath $(ECO_BUILD))/6_final.spef

$(ECO_HANDOFF)/match_slice_$(1).sdc: $(ECO_HANDOFF_STAMPS)/match_slice_$(1).sdc.stamp
	@mkdir -p $$(@D)
	cd $(ECO_SOURCE) && $$(call run,LEVEL=match_slice MODE=$(1) SDC_OUT=$$(abspath $$@).part $(OPENROAD) flow/scripts/write_sdc.tcl,../write_sdc_$(1).log)
	$(CHECK_VIEW) sdc $$@.part match_slice
	mv $$@.part $$@
endef
$(foreach mode,$(MODES),$(eval $(call eco_sdc,$(mode))))

eco_views := $(ECO_HANDOFF)/match_slice.gds $(ECO_HANDOFF)/match_slice.lef $(ECO_HANDOFF)/match_slice.v \
  $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/match_slice_$(corner).lib $(ECO_HANDOFF)/match_slice_$(corner).spef) \
  $(foreach mode,$(MODES),$(ECO_HANDOFF)/match_slice_$(mode).sdc) \
  $(HANDOFF)/moat_egret_eco/moat_egret.gds

eco-views: $(eco_views)
	@ls -l $^
