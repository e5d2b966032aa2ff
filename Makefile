# ============================================================================
# Makefile: Moat-Egret implementation flow by level and stage
# ============================================================================

LEVELS     := match_slice delivery moat_egret
PARTITIONS := match_slice delivery
BUILD      := build
SCRIPTS    := flow/scripts
STAMP      := python3 $(SCRIPTS)/stamp.py

export FLOW_HOME       ?= /opt/orfs/flow
export TERM            := xterm
export TMPDIR          := /tmp
export QT_QPA_PLATFORM := offscreen

# Threads of one tool run, and the CPUs that every run is held to. Two
# levels can run at once within eight threads, and results repeat only
# at a fixed thread count.
export THREADS := 4
CPUS           := 0-7

YOSYS    := taskset -c $(CPUS) yosys
OPENROAD := taskset -c $(CPUS) openroad -exit -no_init -threads $(THREADS)
SIGNOFF  := signoff
PYTHON   := python3

# Inputs shared by every stage of a level
common = $(SCRIPTS)/settings.tcl flow/$(1)/config.tcl
loaded = $(call common,$(1)) $(SCRIPTS)/load.tcl constraints/$(1).sdc flow/$(1)/pins.tcl

# The top is laid out on the partitions' early views, written from their
# built trees (views_early), so that it can start before they are routed.
# Their LEF is the routed one's: the obstruction covers the whole outline
# on every layer the partition uses. From its ECO on, the top is timed and
# repaired on the routed partitions' views, and its GDS takes in theirs.
views_early = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views_early/$(level).lef $(BUILD)/$(level)/views_early/$(level)_slow.lib)
blocks_match_slice :=
blocks_delivery    :=
blocks_moat_egret  := $(views_early)

# Stages up to detailed routing read the early views
early_env_match_slice :=
early_env_delivery    :=
early_env_moat_egret  := BLOCK_VIEWS=views_early
gds_match_slice    :=
gds_delivery       :=
gds_moat_egret     := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)

# Views of every corner, for the repair at all corners
blocks_all_match_slice :=
blocks_all_delivery    :=
blocks_all_moat_egret  := $(foreach level,$(PARTITIONS),$(foreach corner,slow typical fast,$(BUILD)/$(level)/views/$(level)_$(corner).lib))

# Scripts that only one kind of level runs
floorplan_scripts_match_slice := $(SCRIPTS)/pdn.tcl
floorplan_scripts_delivery    := $(SCRIPTS)/pdn.tcl
floorplan_scripts_moat_egret  := $(SCRIPTS)/floorplan_top.tcl $(SCRIPTS)/pdn_top.tcl
place_scripts_match_slice     :=
place_scripts_delivery        :=
place_scripts_moat_egret      := $(SCRIPTS)/broadcast_top.tcl $(SCRIPTS)/hop_report.py
cts_scripts_match_slice       :=
cts_scripts_delivery          :=
cts_scripts_moat_egret        := $(SCRIPTS)/clock_top.tcl $(SCRIPTS)/clock_balance_top.tcl $(SCRIPTS)/clock_regions_top.tcl
eco_scripts_match_slice       :=
eco_scripts_delivery          :=
eco_scripts_moat_egret        := $(SCRIPTS)/clock_top_eco.tcl $(SCRIPTS)/clock_balance_top.tcl $(SCRIPTS)/clock_regions_top.tcl \
                                 $(SCRIPTS)/route_fix_top.tcl $(SCRIPTS)/hold_fix_top.tcl

# The top's last route violations at the power grid, and the hold of
# partition outputs into its registers to a margin of their own, after the ECO
eco_after_match_slice :=
eco_after_delivery    :=
eco_after_moat_egret   = ( $(call run,LEVEL=moat_egret $(OPENROAD) $(SCRIPTS)/route_fix_top.tcl,$(BUILD)/moat_egret/5_3_eco_fix.log) ) && \
                         ( $(call run,LEVEL=moat_egret $(OPENROAD) $(SCRIPTS)/hold_fix_top.tcl,$(BUILD)/moat_egret/5_3_eco_hold.log) )

# Early sign-off reads the placed partitions and the top's netlist
early_match_slice := $(BUILD)/match_slice/3_place.odb
early_delivery    := $(BUILD)/delivery/3_place.odb
early_moat_egret  := $(BUILD)/moat_egret/1_synth.v

# Run a tool into a stage log, printing its tail on failure
run = $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)

.PHONY: all synth floorplan place report ci ci-place ci-early checks early four-state hop-report-case FORCE
.PHONY: signoff flat-sta measure-cases $(foreach level,$(LEVELS),$(level)-measure)
.PHONY: $(foreach level,$(LEVELS),ci-signoff-$(level))
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-report $(level)-cts $(level)-early)
.PHONY: $(foreach level,$(LEVELS),$(level)-grt $(level)-route $(level)-eco $(level)-final $(level)-gds $(level)-signoff)
.PHONY: $(foreach level,$(PARTITIONS),$(level)-abstract $(level)-abstract-early)

all: synth place

synth:     $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(PARTITIONS),$(level)-floorplan)
place:     $(foreach level,$(PARTITIONS),$(level)-report)
early:     $(foreach level,$(LEVELS),$(level)-early)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Each stage waits on a stamp that changes only with its inputs' content.
# The inputs are brought up to date first, as order-only prerequisites, so
# a rewrite with equal content starts nothing.
define level_stages
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place:     $(BUILD)/$(1)/3_place.odb
$(1)-report:    $(BUILD)/$(1)/3_place_report/summary.txt

$(BUILD)/$(1)/synth.stamp: FORCE
	@$(STAMP) $$@ $(SCRIPTS)/synth.tcl $(call common,$(1)) --design designs/$(1).json

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.stamp
	$(call run,LEVEL=$(1) $(YOSYS) -c $(SCRIPTS)/synth.tcl,$(BUILD)/$(1)/1_synth.log)
	cp $(BUILD)/$(1)/synth.v $$@
	cat $(BUILD)/$(1)/synth_cells.txt

$(BUILD)/$(1)/floorplan.stamp: FORCE | $(BUILD)/$(1)/1_synth.v $(blocks_$(1))
	@$(STAMP) $$@ $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl $(floorplan_scripts_$(1)) \
	  $(call loaded,$(1)) $(BUILD)/$(1)/1_synth.v $(blocks_$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$(call run,LEVEL=$(1) $(early_env_$(1)) $(OPENROAD) $(SCRIPTS)/floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log)

$(BUILD)/$(1)/place.stamp: FORCE | $(BUILD)/$(1)/2_floorplan.odb
	@$(STAMP) $$@ $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/spares.tcl $(place_scripts_$(1)) \
	  $(call loaded,$(1)) $(BUILD)/$(1)/2_floorplan.odb

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.stamp
	$(call run,LEVEL=$(1) $(early_env_$(1)) $(OPENROAD) $(SCRIPTS)/place.tcl,$(BUILD)/$(1)/3_place.log)

$(BUILD)/$(1)/report.stamp: FORCE | $(BUILD)/$(1)/3_place.odb
	@$(STAMP) $$@ $(SCRIPTS)/report.tcl $(call loaded,$(1)) $(BUILD)/$(1)/3_place.odb

$(BUILD)/$(1)/3_place_report/summary.txt: $(BUILD)/$(1)/report.stamp
	$(call run,LEVEL=$(1) STAGE=3_place $(early_env_$(1)) $(OPENROAD) $(SCRIPTS)/report.tcl,$(BUILD)/$(1)/3_place_report.log)
	cat $$@

$(1)-cts: $(BUILD)/$(1)/4_cts_report/summary.txt

$(BUILD)/$(1)/cts.stamp: FORCE | $(BUILD)/$(1)/3_place.odb
	@$(STAMP) $$@ $(SCRIPTS)/cts.tcl $(cts_scripts_$(1)) $(call loaded,$(1)) $(BUILD)/$(1)/3_place.odb

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.stamp
	$(call run,LEVEL=$(1) $(early_env_$(1)) $(OPENROAD) $(SCRIPTS)/cts.tcl,$(BUILD)/$(1)/4_cts.log)

$(BUILD)/$(1)/cts_report.stamp: FORCE | $(BUILD)/$(1)/4_cts.odb
	@$(STAMP) $$@ $(SCRIPTS)/report.tcl $(call loaded,$(1)) $(BUILD)/$(1)/4_cts.odb

$(BUILD)/$(1)/4_cts_report/summary.txt: $(BUILD)/$(1)/cts_report.stamp
	$(call run,LEVEL=$(1) STAGE=4_cts $(early_env_$(1)) $(OPENROAD) $(SCRIPTS)/report.tcl,$(BUILD)/$(1)/4_cts_report.log)
	cat $$@

$(1)-grt:   $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-eco:   $(BUILD)/$(1)/5_3_eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds:   $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/grt.stamp: FORCE | $(BUILD)/$(1)/4_cts.odb
	@$(STAMP) $$@ $(SCRIPTS)/global_route.tcl $(call loaded,$(1)) $(BUILD)/$(1)/4_cts.odb

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/grt.stamp
	$(call run,LEVEL=$(1) $(early_env_$(1)) $(OPENROAD) $(SCRIPTS)/global_route.tcl,$(BUILD)/$(1)/5_1_grt.log)

$(BUILD)/$(1)/route.stamp: FORCE | $(BUILD)/$(1)/5_1_grt.odb
	@$(STAMP) $$@ $(SCRIPTS)/detail_route.tcl $(call loaded,$(1)) $(BUILD)/$(1)/5_1_grt.odb

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.stamp
	$(call run,LEVEL=$(1) $(early_env_$(1)) $(OPENROAD) $(SCRIPTS)/detail_route.tcl,$(BUILD)/$(1)/5_route.log)

$(BUILD)/$(1)/eco.stamp: FORCE | $(BUILD)/$(1)/5_route.odb $(blocks_all_$(1)) \
  $(foreach level,$(if $(blocks_all_$(1)),$(PARTITIONS)),$(BUILD)/$(level)/views/$(level).lef)
	@$(STAMP) $$@ $(SCRIPTS)/eco.tcl $(SCRIPTS)/fill.tcl $(eco_scripts_$(1)) $(call loaded,$(1)) $(BUILD)/$(1)/5_route.odb \
	  $(blocks_all_$(1)) $(foreach level,$(if $(blocks_all_$(1)),$(PARTITIONS)),$(BUILD)/$(level)/views/$(level).lef)

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/eco.stamp
	$(call run,LEVEL=$(1) $(OPENROAD) $(SCRIPTS)/eco.tcl,$(BUILD)/$(1)/5_3_eco.log)
	$(eco_after_$(1))

$(BUILD)/$(1)/final.stamp: FORCE | $(BUILD)/$(1)/5_3_eco.odb
	@$(STAMP) $$@ $(SCRIPTS)/final.tcl $(call loaded,$(1)) $(BUILD)/$(1)/5_3_eco.odb

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	$(call run,LEVEL=$(1) $(OPENROAD) $(SCRIPTS)/final.tcl,$(BUILD)/$(1)/6_final.log)

$(BUILD)/$(1)/gds.stamp: FORCE | $(BUILD)/$(1)/final.odb $(gds_$(1))
	@$(STAMP) $$@ $(SCRIPTS)/gds.sh $(SCRIPTS)/stream.py $(BUILD)/$(1)/6_final.def $(gds_$(1))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	$(call run,LEVEL=$(1) bash $(SCRIPTS)/gds.sh,$(BUILD)/$(1)/6_gds.log)

$(1)-abstract: $(BUILD)/$(1)/views/$(1).lef
$(1)-abstract-early: $(BUILD)/$(1)/views_early/$(1).lef

$(BUILD)/$(1)/abstract_early.stamp: FORCE | $(BUILD)/$(1)/4_cts.odb
	@$(STAMP) $$@ $(SCRIPTS)/abstract.tcl $(call loaded,$(1)) $(BUILD)/$(1)/4_cts.odb

$(BUILD)/$(1)/views_early/$(1).lef $(BUILD)/$(1)/views_early/$(1)_slow.lib &: $(BUILD)/$(1)/abstract_early.stamp
	$(call run,LEVEL=$(1) STAGE=4_cts VIEWS=$(BUILD)/$(1)/views_early CORNER=SS $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_early_slow.log)
	$(call run,LEVEL=$(1) STAGE=4_cts VIEWS=$(BUILD)/$(1)/views_early CORNER=TT $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_early_typical.log)
	$(call run,LEVEL=$(1) STAGE=4_cts VIEWS=$(BUILD)/$(1)/views_early CORNER=FF $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_early_fast.log)

$(BUILD)/$(1)/abstract.stamp: FORCE | $(BUILD)/$(1)/final.odb
	@$(STAMP) $$@ $(SCRIPTS)/abstract.tcl $(call loaded,$(1)) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/6_final.spef

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: $(BUILD)/$(1)/abstract.stamp
	$(call run,LEVEL=$(1) CORNER=SS $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_slow.log)
	$(call run,LEVEL=$(1) CORNER=TT $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_typical.log)
	$(call run,LEVEL=$(1) CORNER=FF $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(BUILD)/$(1)/abstract_fast.log)

$(1)-signoff: $(BUILD)/$(1)/final.gds
	$(SIGNOFF) run signoff/$(1).toml

$(1)-early: $(early_$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $(early_$(1)) --out $(BUILD)/signoff_early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# ----------------------------------------------------------------------------
# Own measurements on the final layouts
# ----------------------------------------------------------------------------

# What sign-off does not measure: scan shift through every chain, clock
# insertion delay, skew and slew at every corner and mode, utilization,
# channels and SLVT share, and flat timing across the hierarchy
CORNERS := slow typical fast
MODES   := func shift

define level_measure
$(1)-measure: $(BUILD)/$(1)/final.odb
	$(PYTHON) scripts/scan_shift.py $(1)
	status=0; for corner in $(CORNERS); do for mode in $(MODES); do \
	  LEVEL=$(1) CORNER=$$$$corner MODE=$$$$mode REPORT_DIR=$(BUILD)/$(1)/clock_report \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/$(1)/clock_report_$$$${corner}_$$$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/clock_report_$$$${corner}_$$$$mode.log; status=1; }; \
	done; done; exit $$$$status
	LEVEL=$(1) STAGE=start DB=$(BUILD)/$(1)/2_floorplan.odb REPORT_DIR=$(BUILD)/$(1)/layout_report_start \
	  $(OPENROAD) scripts/layout_report.tcl > $(BUILD)/$(1)/layout_report_start.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/layout_report_start.log; exit 1; }
	LEVEL=$(1) REPORT_DIR=$(BUILD)/$(1)/layout_report $(OPENROAD) scripts/layout_report.tcl \
	  > $(BUILD)/$(1)/layout_report.log 2>&1 || { tail -20 $(BUILD)/$(1)/layout_report.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call level_measure,$(level))))

flat-sta: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	status=0; for corner in slow fast; do for mode in $(MODES); do \
	  CORNER=$$corner MODE=$$mode REPORT_DIR=$(BUILD)/flat_sta/$${corner}_$$mode \
	    taskset -c $(CPUS) sta -exit -no_init -threads $(THREADS) scripts/flat_sta.tcl \
	    > $(BUILD)/flat_sta_$${corner}_$$mode.log 2>&1 || { tail -20 $(BUILD)/flat_sta_$${corner}_$$mode.log; status=1; }; \
	done; done; exit $$status

# Each own measurement fails on its planted bad input
measure-cases: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	bash scripts/measure_cases.sh
	$(PYTHON) scripts/scan_shift.py delivery --fault tests/cases/scan_shift_broken_link.txt; \
	  test $$? -eq 1 && echo "caught  scan_shift delivery broken link"

# Every level to GDS, its sign-off run in both modes, and the own checks.
# Run with -k: a failed level leaves the others to finish.
signoff: $(foreach level,$(LEVELS),$(level)-signoff $(level)-measure) flat-sta measure-cases four-state hop-report-case

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The main partition through global placement, held to its constraints,
# floorplan and scan targets
ci-place: match_slice-report
	$(PYTHON) scripts/check_constraints.py match_slice
	$(PYTHON) scripts/check_floorplan.py match_slice
	$(PYTHON) scripts/check_faults.py match_slice

# Both checks on every placed level
checks: $(foreach level,$(LEVELS),$(level)-report)
	for level in $(LEVELS); do $(PYTHON) scripts/check_constraints.py $$level || exit 1; done
	for level in $(LEVELS); do $(PYTHON) scripts/check_floorplan.py $$level || exit 1; done

# Early sign-off of every level: the placed main partition, the others
# from their netlists
ci-early: match_slice-report delivery-synth moat_egret-synth
	$(SIGNOFF) run signoff/match_slice.toml --early $(BUILD)/match_slice/3_place.odb --out $(BUILD)/signoff_early_match_slice
	$(SIGNOFF) run signoff/delivery.toml --early $(BUILD)/delivery/1_synth.v --out $(BUILD)/signoff_early_delivery
	$(SIGNOFF) run signoff/moat_egret.toml --early $(BUILD)/moat_egret/1_synth.v --out $(BUILD)/signoff_early_moat_egret

# The placement's hop report fails on its bad input, a planned chain
# across a partition, and on a listing cut short
hop-report-case:
	$(PYTHON) $(SCRIPTS)/hop_report.py tests/cases/hop_report_crossing.txt; \
	  test $$? -eq 1 && echo "caught  hop_report planned hop across a partition"
	mkdir -p $(BUILD)
	head -n -1 tests/cases/hop_report_crossing.txt > $(BUILD)/hop_report_cut.txt
	$(PYTHON) $(SCRIPTS)/hop_report.py $(BUILD)/hop_report_cut.txt; \
	  test $$? -eq 2 && echo "caught  hop_report listing cut short"

# Four-state simulation of the top: no control output unknown after reset
four-state:
	FOUR_STATE_DIR=$(BUILD)/four_state bash scripts/four_state.sh

# Continuous integration: lock, design, bench, mutants and coverage of every
# level, the four-state simulation, the main partition through placement
# with its checks, early sign-off and the hop report's bad inputs.
# A run empties its output folder, so each level writes to its own.
ci: ci-place ci-early four-state hop-report-case $(foreach level,$(LEVELS),ci-signoff-$(level))

define level_ci
ci-signoff-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_ci,$(level))))

FORCE:

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Surviving mutants that no test can show, each checked against the design's
# own modules, and a control mutant for each harness that must fail.
# The proofs use abc pdr after signal correspondence, with z3 for traces,
# since a k-induction proof would need every register pair of the two
# copies stated as an invariant. A proof still open after an hour fails.
FORMAL := $(BUILD)/formal
MUTANT := formal/mutant.sh

formal-mutants:
	$(MUTANT) rtl/host/host_engine.sv host_engine 207 "purpose == PURPOSE_WRITE" "1'b1" $(FORMAL)/mutants/host_engine_mutant.sv
	$(MUTANT) rtl/host/host_engine.sv host_engine 204 "cfg_done && purpose == PURPOSE_FABRIC" "cfg_done" $(FORMAL)/control/host_engine_mutant.sv
	$(MUTANT) rtl/slice/counter_bank.sv counter_bank 83 "if (entry_valid)" "if (1'b1)" $(FORMAL)/mutants/counter_bank_mutant.sv
	$(MUTANT) rtl/slice/counter_bank.sv counter_bank 83 "if (entry_valid)" "stage_target <= entry_target; if (entry_valid)" $(FORMAL)/target/counter_bank_mutant.sv
	$(MUTANT) rtl/slice/counter_bank.sv counter_bank 83 "if (entry_valid)" "if (entry_valid)" $(FORMAL)/copy/counter_bank_mutant.sv
	$(MUTANT) rtl/slice/counter_bank.sv counter_bank 88 "stage_skip    <= entry_skip;" "stage_skip    <= entry_skip ^ entry_end;" $(FORMAL)/control/counter_bank_mutant.sv
	$(MUTANT) rtl/slice/hit_queue.sv hit_queue 225 "(clk)," "((f == 0 && r == ROWS - 1) ? ~clk : clk)," $(FORMAL)/mutants/hit_queue_mutant.sv
	$(MUTANT) rtl/slice/hit_queue.sv hit_queue 291 " - COUNT_BITS'(read_now)" "" $(FORMAL)/control/hit_queue_mutant.sv
	$(MUTANT) rtl/slice/hit_queue.sv hit_queue 232 "<= slot_sub[f];" "<= slot_sub[f] ^ 8'(f == 0 && r == 0);" $(FORMAL)/rows/hit_queue_mutant.sv

formal: formal-mutants
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/host_write_done host_write_done.sby
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/counter_stage counter_stage.sby
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/hit_queue_row_gate hit_queue_row_gate.sby
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/sweep_contract sweep_contract.sby prove
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/sweep_contract sweep_contract.sby reset
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/sweep_contract sweep_contract.sby reach
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/sweep_contract sweep_contract.sby latency_control
	cd formal && timeout 3600 sby -f --prefix ../$(FORMAL)/sweep_contract sweep_contract.sby room_control

.PHONY: formal formal-mutants

include flow/views.mk
include flow/eco.mk
