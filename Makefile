# ----------------------------------------------------------------------------
# Makefile
# Rebuilds every result of the engine into build/
# ----------------------------------------------------------------------------

# Pinned so that runs repeat on any machine.
NUM_CORES := 8
BUILD     ?= build
LEVELS    := ruo_bank ruo_apply ruo_top
RTL       := $(sort $(wildcard rtl/*.sv))

# Release 1.6 is release 1.3 with two metal-only ECOs on the routed top,
# the configuration guard of release 1.4 and the reset guard of release
# 1.5. Each ECO works on copies in folders of its own.
RELEASE   := 1.6
ECOS      := config_guard reset_guard
ECO       := reset_guard
ECO_BUILD := $(BUILD)/eco_$(ECO)
ECO_SRC   := $(ECO_BUILD)/src
ECO_TOP   := $(ECO_BUILD)/ruo_top
release_dir_ruo_top := $(ECO_TOP)

.PHONY: all synth floorplan spares place cts route eco final ci ci-flow equivalence signoff clean FORCE
all: place

include tools/flow.mk
include tools/checks.mk

# ============================================================================
# Stage inputs
# ============================================================================

SCRIPTS := flow/scripts

floorplan_scripts_ruo_bank  := $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/bank_macros.tcl $(SCRIPTS)/bank_pdn.tcl
floorplan_scripts_ruo_apply := $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/apply_pdn.tcl
floorplan_scripts_ruo_top   := $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/top_macros.tcl $(SCRIPTS)/top_pdn.tcl
place_scripts_ruo_bank      := $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/bank_pins.tcl
place_scripts_ruo_apply     := $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/apply_pins.tcl
place_scripts_ruo_top       := $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/top_pins.tcl
cts_scripts                 := $(SCRIPTS)/clock_tree.tcl $(SCRIPTS)/post_cts.tcl
route_scripts_ruo_bank      := $(SCRIPTS)/bank_pin_access.tcl
final_scripts_ruo_bank      := $(SCRIPTS)/final_stage.tcl $(SCRIPTS)/report_stage.tcl
final_scripts_ruo_apply     := $(SCRIPTS)/final_stage.tcl $(SCRIPTS)/report_stage.tcl
final_scripts_ruo_top       := $(SCRIPTS)/mesh_rc.tcl

# A level's synthesis reads the RTL files that its design description lists,
# so a change to another level's RTL leaves it alone.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

define stage_inputs
$(BUILD)/$(1)/synth.hash:     HASH_INPUTS = $(call design_files,$(1)) tools/synth.tcl constraints/$(1).sdc
$(BUILD)/$(1)/floorplan.hash: HASH_INPUTS = $(BUILD)/$(1)/synth/$(1).v constraints/$(1).sdc \
                                            flow/$(1)/config.mk $(floorplan_scripts_$(1))
$(BUILD)/$(1)/spares.hash:    HASH_INPUTS = flow/$(1)/config.mk $(SCRIPTS)/spare_cells.tcl
$(BUILD)/$(1)/place.hash:     HASH_INPUTS = $(place_scripts_$(1)) $(SCRIPTS)/report_stage.tcl
$(BUILD)/$(1)/cts.hash:       HASH_INPUTS = $(cts_scripts) $(SCRIPTS)/report_stage.tcl
$(BUILD)/$(1)/route.hash:     HASH_INPUTS = flow/$(1)/config.mk $(route_scripts_$(1))
$(BUILD)/$(1)/eco.hash:       HASH_INPUTS = flow/$(1)/config.mk $(SCRIPTS)/hold_eco.tcl
$(BUILD)/$(1)/final.hash:     HASH_INPUTS = flow/$(1)/config.mk $(final_scripts_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call stage_inputs,$(level))))

# A hash reads its stage's netlist, so it waits for synthesis.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/floorplan.hash: | $(BUILD)/$(level)/synth/$(level).v))

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# is redone on a change of content and not on a touched file.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(HASH_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Stages
# ============================================================================

define level_stages
$(call layout_rule,$(1),floorplan,floorplan,2_floorplan.odb,1 2 3 4 5 6,)
$(call spare_rule,$(1))
$(call layout_rule,$(1),place,place,3_place.odb,3 4 5 6,$(BUILD)/$(1)/spares.stamp)
$(call layout_rule,$(1),cts,cts,4_cts.odb,4 5 6,$(BUILD)/$(1)/place.stamp)
$(call layout_rule,$(1),route,route,5_route.odb,5 6,$(BUILD)/$(1)/cts.stamp)
$(call eco_rule,$(1))
$(call layout_rule,$(1),final,finish,6_final.odb,6,$(BUILD)/$(1)/eco.stamp)

.PHONY: synth-$(1) floorplan-$(1) spares-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) abstract-$(1)
synth-$(1):     $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan.stamp
spares-$(1):    $(BUILD)/$(1)/spares.stamp
place-$(1):     $(BUILD)/$(1)/place.stamp
cts-$(1):       $(BUILD)/$(1)/cts.stamp
route-$(1):     $(BUILD)/$(1)/route.stamp
eco-$(1):       $(BUILD)/$(1)/eco.stamp
final-$(1):     $(BUILD)/$(1)/final.stamp
abstract-$(1):  $(BUILD)/$(1)/abstract.stamp
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
spares:    $(addprefix spares-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
cts:       $(addprefix cts-,$(LEVELS))
route:     $(addprefix route-,$(LEVELS))
eco:       $(addprefix eco-,$(LEVELS))
final:     $(addprefix final-,$(LEVELS))

# ============================================================================
# Continuous integration
# ============================================================================

# The bank through placement, held to its constraints, macros and supplies,
# then the placed netlist proved against the RTL.
ci-flow: $(BUILD)/ruo_bank/check.stamp equivalence

# A landing also runs the model's tests, released and patched, the sign-off
# command's function groups on every level (mutants and coverage since RTL
# freeze, the top with both ECOs' patches), the command's early
# constraint checks on the placed bank and on the other levels' netlists,
# and the floorplan and scan targets of the placed bank. The top's function
# groups take longest, so they run beside the other steps, each lane with
# four threads. Every step runs, its output is printed after both lanes end,
# and the last line counts them.
CI_STEPS := \
  "python3 -m pytest -q tests" \
  "signoff run signoff/ruo_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_ruo_bank" \
  "signoff run signoff/ruo_apply.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_ruo_apply" \
  "python3 -m pytest -q $(ECO_SRC)/tests/test_model.py" \
  "signoff run signoff/ruo_bank.toml --early $(BUILD)/ruo_bank/place/ruo_bank.def --out $(BUILD)/signoff/ci_early_ruo_bank" \
  "signoff run signoff/ruo_apply.toml --early $(BUILD)/ruo_apply/synth/ruo_apply.v --out $(BUILD)/signoff/ci_early_ruo_apply" \
  "signoff run signoff/ruo_top.toml --early $(BUILD)/ruo_top/synth/ruo_top.v --out $(BUILD)/signoff/ci_early_ruo_top" \
  "python3 checks/floorplan_check.py ruo_bank $(BUILD)/ruo_bank/place/ruo_bank.def --config flow/ruo_bank/config.mk --floorplan-def $(BUILD)/ruo_bank/floorplan/ruo_bank.def"
CI_TOP_STEPS := \
  "signoff run signoff/ruo_top_reset_guard.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_ruo_top"

# Runs the steps of a lane in order into its log, and ends the log with the
# lane's counts, so that a lane that stopped early leaves no count line.
define ci_lane
passed=0; failed=0; \
for step in $(1); do \
  echo "== $$step"; \
  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
done; \
echo "lane: $$passed passed, $$failed failed"
endef

ci: ci-flow $(BUILD)/ruo_apply/synth/ruo_apply.v $(BUILD)/ruo_top/synth/ruo_top.v $(ECO_SRC)/patched.stamp
	@rm -f $(BUILD)/ci_lane_main.log $(BUILD)/ci_lane_top.log
	@( $(call ci_lane,$(CI_TOP_STEPS)) ) > $(BUILD)/ci_lane_top.log 2>&1 & \
	( $(call ci_lane,$(CI_STEPS)) ) > $(BUILD)/ci_lane_main.log 2>&1; \
	wait; \
	passed=0; failed=0; \
	for lane in main top; do \
	  cat $(BUILD)/ci_lane_$$lane.log; \
	  counts=$$(sed -n 's/^lane: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(BUILD)/ci_lane_$$lane.log); \
	  if [ -z "$$counts" ]; then echo "FAILED: lane $$lane ended without its counts"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $${counts% *})); failed=$$((failed + $${counts#* })); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# make signoff and make handoff build the release: every level of release
# 1.3 from rtl/ to GDS, then the ECOs of releases 1.4 and 1.5 on the top's
# layout.
release_dir_ruo_bank    := $(BUILD)/ruo_bank
release_dir_ruo_apply   := $(BUILD)/ruo_apply
release_design_ruo_top  := designs/ruo_top_reset_guard.json
release_config_ruo_bank := ruo_bank
release_config_ruo_apply := ruo_apply
release_config_ruo_top  := ruo_top_reset_guard
release_views           = $(release_dir_$(1))/views
release_lefs           := $(foreach block,ruo_bank ruo_apply,$(call release_views,$(block))/$(block).lef)

# The partitions sign off first, since the top's check of its levels reads
# their reports. One whole run at a time: a run of the top takes most of the
# machine's memory.
.PHONY: $(addprefix signoff-,$(LEVELS)) own-checks handoff
signoff: $(addprefix signoff-,$(LEVELS)) own-checks

signoff-ruo_bank:  final-ruo_bank abstract-ruo_bank
signoff-ruo_apply: final-ruo_apply abstract-ruo_apply signoff-ruo_bank
signoff-ruo_top:   final-ruo_top $(ECO_TOP)/final.stamp $(ECO_TOP)/synth/ruo_top.v signoff-ruo_apply bumps-current
# SIGNOFF_FLAGS=--release applies the release bars at every level.
SIGNOFF_FLAGS ?=
$(addprefix signoff-,$(LEVELS)):
	signoff run signoff/$(release_config_$(@:signoff-%=%)).toml -j 4 $(SIGNOFF_FLAGS)

# The top's IR analysis is fed under the chip's bumps, at points on its M9
# straps. make bumps writes them from the top's layout, and the sign-off
# of the top stops when the committed file no longer matches the layout.
BUMPS := signoff/ruo_top_bumps.toml
.PHONY: bumps bumps-current
bumps: final-ruo_top
	python3 flow/scripts/bump_sources.py $(BUILD)/ruo_top/final/ruo_top.def --out $(BUMPS)

bumps-current: final-ruo_top
	@mkdir -p $(BUILD)/checks
	python3 flow/scripts/bump_sources.py $(BUILD)/ruo_top/final/ruo_top.def --out $(BUILD)/checks/ruo_top_bumps.toml
	@cmp -s $(BUILD)/checks/ruo_top_bumps.toml $(BUMPS) || \
	  (echo "FAIL $(BUMPS) does not match the top's layout: run make bumps"; exit 1)

# The targets that the sign-off command does not measure, on the layouts of
# the release. Every check runs, and the target fails at the end if any of
# them failed.
release_def      = $(release_dir_$(1))/final/$(1).def
release_netlist  = $(CHECKS_BUILD)/netlists/$(patsubst $(BUILD)/%,%,$(release_dir_$(1)))/final/$(1).v
final_netlists   = $(foreach level,$(LEVELS),$(call release_netlist,$(level)))
scan_netlists    = $(if $(filter ruo_top,$(1)),$(final_netlists),$(call release_netlist,$(1)))
release_xprop    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(release_design_ruo_top)"))["files"]))')
release_checks   = PARTITION_LEF="$(release_lefs)"
# the released runs, and those that carry the guards' cases of releases 1.4
# and 1.5
release_netsim_tests = mbist workload hot mbist_fault backpressure errors resets core_reset
flat_abstracts   = $(foreach block,ruo_bank ruo_apply,$(call release_views,$(block))/$(block)_$(1).lib)
flat_block_spefs = $(foreach bank,0 1 2 3,u_bank$(bank) $(BUILD)/ruo_bank/final/ruo_bank.spef) \
                   u_apply $(release_dir_ruo_apply)/final/ruo_apply.spef

own-checks: final abstract-ruo_bank abstract-ruo_apply $(ECO_TOP)/final.stamp
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "== floorplan $$level"; \
	  views=""; \
	  if [ $$level = ruo_top ]; then \
	    views="$(addprefix --lef ,$(release_lefs)) $(foreach eco,$(ECOS),--eco-spares $(BUILD)/eco_$(eco)/ruo_top/final/spares_used.tsv)"; \
	  fi; \
	  case $$level in \
	    ruo_bank) def=$(call release_def,ruo_bank) ;; \
	    ruo_apply) def=$(call release_def,ruo_apply) ;; \
	    ruo_top) def=$(call release_def,ruo_top) ;; \
	  esac; \
	  python3 checks/floorplan_check.py $$level $$def $$views \
	    --config flow/$$level/config.mk --floorplan-def $(BUILD)/$$level/floorplan/$$level.def \
	    || failed="$$failed floorplan-$$level"; \
	done; \
	echo "== SLVT share"; \
	python3 checks/vt_share.py $(call release_def,ruo_top) \
	  $(call release_def,ruo_bank) $(call release_def,ruo_bank) \
	  $(call release_def,ruo_bank) $(call release_def,ruo_bank) \
	  $(call release_def,ruo_apply) || failed="$$failed vt-share"; \
	echo "== channels"; \
	python3 checks/channel_check.py $(call release_def,ruo_top) \
	  $(addprefix --lef ,$(release_lefs)) || failed="$$failed channels"; \
	echo "== four-state reset"; \
	$(MAKE) --no-print-directory check-xprop $(release_checks) XPROP_RTL="$(release_xprop)" \
	  XPROP_NETLIST="$(final_netlists)" XPROP_TB=$(ECO_SRC)/tb/ruo_xcheck_tb.sv || failed="$$failed xprop"; \
	for level in $(LEVELS); do \
	  echo "== scan shift $$level"; \
	  case $$level in \
	    ruo_bank) netlists="$(call scan_netlists,ruo_bank)" ;; \
	    ruo_apply) netlists="$(call scan_netlists,ruo_apply)" ;; \
	    ruo_top) netlists="$(call scan_netlists,ruo_top)" ;; \
	  esac; \
	  $(MAKE) --no-print-directory check-scan $(release_checks) LEVEL=$$level SCAN_NETLIST="$$netlists" \
	    || failed="$$failed scan-$$level"; \
	done; \
	echo "== drain latency"; \
	$(MAKE) --no-print-directory check-drain-latency $(release_checks) DRAIN_STAGE=final \
	  DRAIN_NETLIST=$(call release_netlist,ruo_bank) || failed="$$failed drain-latency"; \
	echo "== netlist simulation"; \
	$(MAKE) --no-print-directory check-netlist-sim $(release_checks) NETSIM_DESIGN=$(release_design_ruo_top) \
	  NETSIM_TESTS="$(release_netsim_tests)" \
	  NETSIM_NETLIST="$(foreach level,ruo_top ruo_bank ruo_apply,$(release_dir_$(level))/final/$(level).v)" \
	  NETSIM_TB="$(ECO_SRC)/tb/ruo_ref_pkg.sv $(ECO_SRC)/tb/ruo_tb.sv" || failed="$$failed netlist-sim"; \
	echo "== flat timing"; \
	$(MAKE) --no-print-directory check-flat-timing $(release_checks) FLAT_NETLISTS="$(final_netlists)" \
	  FLAT_TOP_NETLIST=$(call release_netlist,ruo_top) FLAT_ABSTRACT_LEF="$(release_lefs)" \
	  FLAT_ABSTRACTS_slow="$(call flat_abstracts,slow)" FLAT_ABSTRACTS_fast="$(call flat_abstracts,fast)" \
	  FLAT_BLOCK_SPEF="$(flat_block_spefs)" FLAT_TOP_SPEF=$(release_dir_ruo_top)/final/ruo_top.spef \
	  || failed="$$failed flat-timing"; \
	echo "== partition budgets"; \
	$(MAKE) --no-print-directory $(HANDOFF_WORK)/budgets.stamp || failed="$$failed partition-budgets"; \
	if [ -n "$$failed" ]; then echo "own checks of release $(RELEASE) failing:$$failed"; exit 1; fi; \
	echo "own checks of release $(RELEASE) passed"

# ============================================================================
# Hand-off
# ============================================================================

# Views of every level for chip integration: GDS, LEF, Liberty per corner,
# netlist, parasitics, the plain SDC of each mode and, for the partitions,
# the budgets that the top's timing leaves them. The views are checked
# against the layout and the netlist before the target passes.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_MODES   := func mbist shift
HANDOFF_CORNERS := slow fast typical
STA             := sta -no_init -exit

handoff_views_ruo_bank  := $(call release_views,ruo_bank)
handoff_views_ruo_apply := $(call release_views,ruo_apply)
handoff_views_ruo_top   := $(TOP_VIEWS)
handoff_stamp_ruo_bank  := $(release_dir_ruo_bank)/abstract.stamp
handoff_stamp_ruo_apply := $(release_dir_ruo_apply)/abstract.stamp
handoff_stamp_ruo_top   := $(TOP_VIEWS)/abstract.stamp
handoff_gds_ruo_bank    := $(release_dir_ruo_bank)/final/ruo_bank.gds
handoff_gds_ruo_apply   := $(release_dir_ruo_apply)/final/ruo_apply.gds
handoff_gds_ruo_top     := $(release_dir_ruo_top)/final/ruo_top.gds
release_1_4_gds_ruo_bank  := $(BUILD)/ruo_bank/final/ruo_bank.gds
release_1_4_gds_ruo_apply := $(BUILD)/ruo_apply/final/ruo_apply.gds
release_1_4_gds_ruo_top   := $(BUILD)/eco_config_guard/ruo_top/final/ruo_top.gds

# The top's own views link the partitions' views of the release.
$(TOP_VIEWS)/abstract.stamp: $(handoff_stamp_ruo_bank) $(handoff_stamp_ruo_apply)

# Libraries of level $(1) at corner $(2); the top links the partitions'
# timing views.
handoff_liberty = $(liberty_$(2)) $(if $(filter ruo_top,$(1)),\
                    $(foreach block,ruo_bank ruo_apply,$(handoff_views_$(block))/$(block)_$(2).lib))

define handoff_level
$(HANDOFF_WORK)/$(1)_views.stamp: $(release_dir_$(1))/final.stamp $(handoff_stamp_$(1))
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)
	cp $(handoff_gds_$(1)) $(release_dir_$(1))/final/$(1).v $(release_dir_$(1))/final/$(1).spef $(HANDOFF)/$(1)/
	cp $(handoff_views_$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_views_$(1))/$(1)_$(corner).lib) \
	   $(HANDOFF)/$(1)/
	touch $$@

# Every spare cell with its position and tie net, from the final layout.
$(HANDOFF)/$(1)/$(1)_spares.tsv: $(HANDOFF_WORK)/$(1)_views.stamp flow/scripts/spare_report.py
	python3 flow/scripts/spare_report.py $(call release_def,$(1)) --out $$@ \
	  $(if $(filter ruo_top,$(1)),$(foreach eco,$(ECOS),--eco-spares $(eco)=$(BUILD)/eco_$(eco)/ruo_top/final/spares_used.tsv))

# The layers whose masks differ from release 1.3's GDS of the level, which
# make rebuilds from rtl/ beside the release, and from release 1.4's, the
# first ECO's GDS for the top.
$(HANDOFF)/$(1)/$(1)_changed_layers.txt: $(HANDOFF_WORK)/$(1)_views.stamp checks/gds_layer_diff.py
	python3 checks/gds_layer_diff.py $(BUILD)/$(1)/final/$(1).gds $(handoff_gds_$(1)) $(1) --out $$@ \
	  | grep -E "^masks that differ"
	python3 checks/gds_layer_diff.py $(release_1_4_gds_$(1)) $(handoff_gds_$(1)) $(1) --out $$(@:.txt=_1_4.txt) \
	  | grep -E "^masks that differ"

# The mode's constraints resolved on the final layout, then read alone
# against the final netlist.
$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(HANDOFF_WORK)/$(1)_views.stamp \
                            checks/handoff_sdc.tcl checks/sdc_read_check.tcl checks/handoff_sdc_gaps.tsv
	mkdir -p $(HANDOFF_WORK)/sdc
	SDC_LIBERTY_SLOW="$(call handoff_liberty,$(1),slow)" SDC_LIBERTY_FAST="$(call handoff_liberty,$(1),fast)" \
	  SDC_ODB=$(release_dir_$(1))/final/$(1).odb SDC_SPEF=$(release_dir_$(1))/final/$(1).spef SDC_SOURCE=$$< SDC_OUT=$$@ \
	  $(TIMER) checks/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$$*.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/sdc/$(1)_$$*.log; rm -f $$@; exit 1)
	! grep -E "WARNING STA-[0-9]+.*(not found|matches nothing|no match|does nothing)" \
	  $(HANDOFF_WORK)/sdc/$(1)_$$*.log || (rm -f $$@; exit 1)
	READ_LIBERTY="$(call handoff_liberty,$(1),slow)" READ_NETLIST=$(HANDOFF)/$(1)/$(1).v READ_DESIGN=$(1) \
	  READ_SDC=$$@ READ_EXPLAINED=checks/handoff_sdc_gaps.tsv \
	  $(STA) checks/sdc_read_check.tcl > $(HANDOFF_WORK)/sdc/$(1)_$$*_read.log 2>&1; status=$$$$?; \
	  grep -E "^(PASS|FAIL|  )|passed, " $(HANDOFF_WORK)/sdc/$(1)_$$*_read.log; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@; exit 1; fi
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The top's timing at every partition pin, slow for setup and fast for hold.
define handoff_pins
$(HANDOFF_WORK)/pins/$(1)_$(2).tsv: $(HANDOFF)/ruo_top/ruo_top_$(1).sdc checks/partition_budgets.tcl
	mkdir -p $$(@D)
	BUDGET_CORNER=$(2) BUDGET_LIBERTY="$(call handoff_liberty,ruo_top,$(2))" \
	  BUDGET_ODB=$(release_dir_ruo_top)/final/ruo_top.odb BUDGET_SPEF=$(release_dir_ruo_top)/final/ruo_top.spef \
	  BUDGET_SDC=$$< BUDGET_OUT=$$@ $(TIMER) checks/partition_budgets.tcl > $$@.log 2>&1 \
	  || (tail -5 $$@.log; rm -f $$@; exit 1)
	tail -1 $$@.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call handoff_pins,$(mode),$(corner)))))

$(HANDOFF_WORK)/budgets.stamp: checks/partition_budgets.py \
                               $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/pins/$(mode)_slow.tsv \
                                 $(HANDOFF_WORK)/pins/$(mode)_fast.tsv \
                                 $(foreach block,ruo_bank ruo_apply,$(HANDOFF)/$(block)/$(block)_$(mode).sdc))
	python3 checks/partition_budgets.py --handoff $(HANDOFF) --pins $(HANDOFF_WORK)/pins \
	  --modes $(HANDOFF_MODES) --table $(HANDOFF_WORK)/partition_budgets.tsv
	for block in ruo_bank ruo_apply; do \
	  for mode in $(HANDOFF_MODES); do \
	    READ_LIBERTY="$(liberty_slow)" READ_NETLIST=$(HANDOFF)/$$block/$$block.v READ_DESIGN=$$block \
	      READ_SDC=$(HANDOFF)/$$block/$${block}_$${mode}_budget.sdc READ_EXPLAINED=checks/handoff_sdc_gaps.tsv \
	      $(STA) checks/sdc_read_check.tcl > $(HANDOFF_WORK)/sdc/$${block}_$${mode}_budget_read.log 2>&1 \
	      || { grep -E "^FAIL|passed, " $(HANDOFF_WORK)/sdc/$${block}_$${mode}_budget_read.log; exit 1; }; \
	    tail -1 $(HANDOFF_WORK)/sdc/$${block}_$${mode}_budget_read.log; \
	  done; \
	done
	touch $@

handoff: $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)_views.stamp $(HANDOFF)/$(level)/$(level)_spares.tsv \
           $(HANDOFF)/$(level)/$(level)_changed_layers.txt \
           $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
         $(HANDOFF_WORK)/budgets.stamp
	@failed=""; \
	$(foreach level,$(LEVELS),echo "== views of $(level)"; \
	  python3 checks/abstract_check.py $(level) --lef $(HANDOFF)/$(level)/$(level).lef \
	    --def $(call release_def,$(level)) --netlist $(HANDOFF)/$(level)/$(level).v \
	    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF)/$(level)/$(level)_$(corner).lib) \
	    || failed="$$failed $(level)"; ) \
	if [ -n "$$failed" ]; then echo "hand-off views of release $(RELEASE) disagree:$$failed"; exit 1; fi; \
	echo "hand-off views of release $(RELEASE) agree with the layouts and netlists"

# Layout pictures for the documents, drawn by OpenROAD from the final DEFs.
.PHONY: pictures
pictures:
	$(foreach level,ruo_bank ruo_apply,\
	  PICTURE_DEF=$(call release_def,$(level)) PICTURE_LEFS="" PICTURE_PNG=doc/$(level)_layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_picture.tcl || exit 1; )
	PICTURE_DEF=$(call release_def,ruo_top) PICTURE_PNG=doc/ruo_top_layout.png PICTURE_HIDE="M8 M9 V7 V8" \
	  PICTURE_LEFS="$(release_lefs)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_picture.tcl

# The ECO regions of releases 1.4 and 1.5, each with its rerouted nets and
# used groups.
eco_picture_area_config_guard := 0 70 165 155
eco_picture_area_reset_guard  := 125 75 180 135
eco_picture_step_config_guard := 0.25
eco_picture_step_reset_guard  := 0.1
eco_picture_before_reset_guard := $(BUILD)/eco_config_guard/ruo_top/final/spares_used.tsv

.PHONY: eco-picture
eco-picture: $(foreach eco,$(ECOS),$(BUILD)/eco_$(eco)/ruo_top/final.stamp)
	$(foreach eco,$(ECOS),\
	  PICTURE_DEF=$(BUILD)/eco_$(eco)/ruo_top/final/ruo_top.def PICTURE_LEFS="$(release_lefs)" \
	    PICTURE_SPARES=$(BUILD)/eco_$(eco)/ruo_top/final/spares_used.tsv \
	    PICTURE_NETS=$(BUILD)/eco_$(eco)/ruo_top/final/changed_nets.txt \
	    PICTURE_SPARES_BEFORE="$(eco_picture_before_$(eco))" PICTURE_AREA="$(eco_picture_area_$(eco))" \
	    PICTURE_RESOLUTION=$(eco_picture_step_$(eco)) PICTURE_PNG=doc/ruo_top_$(eco)_eco.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/eco_picture.tcl || exit 1; )

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# ============================================================================
# Top level
# ============================================================================

# The top places the partitions by their abstracts and merges their GDS. A
# top run can take both from another build folder (BLOCK_BUILD=DIR).
BLOCK_BUILD ?= $(BUILD)
export RUO_BLOCK_BUILD = $(abspath $(BLOCK_BUILD))

$(BUILD)/ruo_top/floorplan.stamp: $(BLOCK_BUILD)/ruo_bank/abstract.stamp $(BLOCK_BUILD)/ruo_apply/abstract.stamp

# New views of a partition redo the top from its floorplan, and a new GDS
# redoes its final stage.
top_blocks := ruo_bank ruo_apply

$(BUILD)/ruo_top/floorplan.hash: HASH_INPUTS += $(foreach block,$(top_blocks),$(wildcard \
                                                  $(BLOCK_BUILD)/$(block)/views/$(block).lef \
                                                  $(BLOCK_BUILD)/$(block)/views/$(block)_*.lib))
$(BUILD)/ruo_top/cts.hash:       HASH_INPUTS += $(SCRIPTS)/top_clock.tcl
$(BUILD)/ruo_top/eco.hash:       HASH_INPUTS += $(SCRIPTS)/budget_pad.tcl constraints/ruo_bank.sdc constraints/ruo_apply.sdc
$(BUILD)/ruo_top/final.hash:     HASH_INPUTS += $(foreach block,$(top_blocks),$(wildcard \
                                                  $(BLOCK_BUILD)/$(block)/final/$(block).gds)) \
                                                $(SCRIPTS)/final_stage.tcl $(SCRIPTS)/report_stage.tcl

# ============================================================================
# ECOs: configuration guard (release 1.4) and reset guard (release 1.5)
# ============================================================================

# The released RTL, model and benches stay as they are. Each ECO's changes
# are patches in eco/, applied here to a copy after those of the ECOs
# before it, which the ECO's synthesis, benches and sign-off configuration
# read. Each ECO starts from the routed top of the one before.
ECO_COPIED := rtl tb model tests constraints models

eco_patches_config_guard := $(sort $(wildcard eco/config_guard/*.patch))
eco_patches_reset_guard  := $(eco_patches_config_guard) $(sort $(wildcard eco/reset_guard/*.patch))
eco_start_config_guard   := $(BUILD)/ruo_top
eco_start_reset_guard    := $(BUILD)/eco_config_guard/ruo_top

define eco_source
$(BUILD)/eco_$(1)/src.hash: HASH_INPUTS = $(eco_patches_$(1)) $(foreach dir,$(ECO_COPIED),$(wildcard $(dir)/*.*))

$(BUILD)/eco_$(1)/src/patched.stamp: $(BUILD)/eco_$(1)/src.hash
	rm -rf $(BUILD)/eco_$(1)/src
	mkdir -p $(BUILD)/eco_$(1)/src
	cp -r $(ECO_COPIED) $(BUILD)/eco_$(1)/src/
	for patch in $(eco_patches_$(1)); do \
	  patch -p1 -s -d $(BUILD)/eco_$(1)/src --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	touch $$@
endef
$(foreach eco,$(ECOS),$(eval $(call eco_source,$(eco))))

.PHONY: eco-src eco-synth eco-top
eco-src:   $(foreach eco,$(ECOS),$(BUILD)/eco_$(eco)/src/patched.stamp)
eco-synth: $(foreach eco,$(ECOS),$(BUILD)/eco_$(eco)/ruo_top/synth/ruo_top.v)
eco-top:   $(foreach eco,$(ECOS),$(BUILD)/eco_$(eco)/ruo_top/final.stamp)

include tools/eco.mk

# A planted fault of the guards' sign-off: a deliberate bug of
# tests/faults/ applied to the patched copy, which the bench then runs.
.PHONY: fault-plant
fault-plant: $(ECO_SRC)/patched.stamp
	patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < tests/faults/$(FAULT).patch
