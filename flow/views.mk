# ============================================================================
# views.mk: hand-off views of every level
# ============================================================================

HANDOFF    := $(BUILD)/handoff
CHECK_VIEW := $(PYTHON) $(SCRIPTS)/check_view.py

.PHONY: views views-cases $(foreach level,$(LEVELS),$(level)-views)

views: $(foreach level,$(LEVELS),$(level)-views)

# Files that the final stage and the abstract write beside their targets
define level_side_files
$(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/final.odb ;
$(BUILD)/$(1)/views/$(1)_typical.lib $(BUILD)/$(1)/views/$(1)_fast.lib: $(BUILD)/$(1)/views/$(1).lef ;
endef
$(foreach level,$(LEVELS),$(eval $(call level_side_files,$(level))))

# ----------------------------------------------------------------------------
# Hand-off timing models
# ----------------------------------------------------------------------------

# The flow's own views count the SDC's driving cell on the clock ports into
# every arc (abstract.tcl); the hand-off models are written with the clock
# ports undriven, one corner a session, from the routed level
define handoff_models
$(BUILD)/$(1)/abstract_handoff.stamp: FORCE | $(BUILD)/$(1)/final.odb
	@$(STAMP) $$@ $(SCRIPTS)/abstract.tcl $(call loaded,$(1)) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/6_final.spef

$(foreach corner,slow typical fast,$(BUILD)/$(1)/views_handoff/$(1)_$(corner).lib) &: $(BUILD)/$(1)/abstract_handoff.stamp
	$(call run,LEVEL=$(1) CORNER=SS CLOCK_DRIVE=ideal VIEWS=$(BUILD)/$(1)/views_handoff $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_handoff_slow.log)
	$(call run,LEVEL=$(1) CORNER=TT CLOCK_DRIVE=ideal VIEWS=$(BUILD)/$(1)/views_handoff $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_handoff_typical.log)
	$(call run,LEVEL=$(1) CORNER=FF CLOCK_DRIVE=ideal VIEWS=$(BUILD)/$(1)/views_handoff $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_handoff_fast.log)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_models,$(level))))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# A view is written beside its place and checked before it is moved there,
# so that a failed view never stands as up to date
define handoff_copy
$(HANDOFF)/$(1)/$(3): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.part
	$(CHECK_VIEW) $(4) $$@.part $(5)
	mv $$@.part $$@
endef

# The kit has one extraction rule set and no corner of its own for wires,
# so each corner's file is the one extraction, named for its corner
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	{ head -n 1 $$<; \
	  echo "// Corner $(2): the kit's one extraction rule set, the same parasitics as every other corner"; \
	  tail -n +2 $$<; } > $$@.part
	$(CHECK_VIEW) spef $$@.part $(1)
	mv $$@.part $$@
endef

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/6_final.spef constraints/$(1).sdc \
  $(SCRIPTS)/write_sdc.tcl $(SCRIPTS)/settings.tcl flow/$(1)/config.tcl $(blocks_all_$(1))
	@mkdir -p $$(@D)
	$$(call run,LEVEL=$(1) MODE=$(2) SDC_OUT=$$@.part $(OPENROAD) $(SCRIPTS)/write_sdc.tcl,$(BUILD)/$(1)/write_sdc_$(2).log)
	$(CHECK_VIEW) sdc $$@.part $(1)
	mv $$@.part $$@
endef

define level_views
$(call handoff_copy,$(1),$(BUILD)/$(1)/final.gds,$(1).gds,gds,$(1))
$(call handoff_copy,$(1),$(BUILD)/$(1)/views/$(1).lef,$(1).lef,lef,$(1))
$(call handoff_copy,$(1),$(BUILD)/$(1)/6_final.v,$(1).v,v,$(1))
$(foreach corner,$(CORNERS),
$(call handoff_copy,$(1),$(BUILD)/$(1)/views_handoff/$(1)_$(corner).lib,$(1)_$(corner).lib,lib,$(1)_$(corner))
$(call handoff_spef,$(1),$(corner)))
$(foreach mode,$(MODES),
$(call handoff_sdc,$(1),$(mode)))

views_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

$(1)-views: $$(views_$(1))
	@ls -l $$^
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each bad view must fail its check
views-cases: match_slice-views delivery-views
	$(PYTHON) $(SCRIPTS)/view_cases.py
