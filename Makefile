# ----------------------------------------------------------------------------
# Makefile
# Rebuilds every result of the engine into build/
# ----------------------------------------------------------------------------

# Pinned so that runs repeat on any machine.
NUM_CORES := 8
BUILD     ?= build
LEVELS    := ruo_bank ruo_apply ruo_top
RTL       := $(sort $(wildcard rtl/*.sv))

.PHONY: all synth floorplan place cts route final ci ci-flow equivalence signoff clean FORCE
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

define stage_inputs
$(BUILD)/$(1)/synth.hash:     HASH_INPUTS = $(RTL) tools/synth.tcl constraints/$(1).sdc
$(BUILD)/$(1)/floorplan.hash: HASH_INPUTS = $(BUILD)/$(1)/synth/$(1).v constraints/$(1).sdc \
                                            flow/$(1)/config.mk $(floorplan_scripts_$(1))
$(BUILD)/$(1)/place.hash:     HASH_INPUTS = $(place_scripts_$(1)) $(SCRIPTS)/report_stage.tcl
$(BUILD)/$(1)/cts.hash:       HASH_INPUTS = $(cts_scripts) $(SCRIPTS)/report_stage.tcl
$(BUILD)/$(1)/route.hash:     HASH_INPUTS = flow/$(1)/config.mk $(route_scripts_$(1))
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
$(call layout_rule,$(1),place,place,3_place.odb,3 4 5 6,$(BUILD)/$(1)/floorplan.stamp)
$(call layout_rule,$(1),cts,cts,4_cts.odb,4 5 6,$(BUILD)/$(1)/place.stamp)
$(call layout_rule,$(1),route,route,5_route.odb,5 6,$(BUILD)/$(1)/cts.stamp)
$(call layout_rule,$(1),final,finish,6_final.odb,6,$(BUILD)/$(1)/route.stamp)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) abstract-$(1)
synth-$(1):     $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan.stamp
place-$(1):     $(BUILD)/$(1)/place.stamp
cts-$(1):       $(BUILD)/$(1)/cts.stamp
route-$(1):     $(BUILD)/$(1)/route.stamp
final-$(1):     $(BUILD)/$(1)/final.stamp
abstract-$(1):  $(BUILD)/$(1)/abstract.stamp
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
cts:       $(addprefix cts-,$(LEVELS))
route:     $(addprefix route-,$(LEVELS))
final:     $(addprefix final-,$(LEVELS))

# ============================================================================
# Continuous integration
# ============================================================================

# The bank through placement, held to its constraints, macros and supplies,
# then the placed netlist proved against the RTL.
ci-flow: $(BUILD)/ruo_bank/check.stamp equivalence

# A landing also runs the model's tests, the sign-off command's function
# groups on every level (mutants and coverage since RTL freeze), its early
# constraint checks on the placed bank and on the other levels' netlists,
# and the floorplan and scan targets of the placed bank. Every step runs,
# and the last line counts them.
CI_STEPS := \
  "python3 -m pytest -q tests" \
  "signoff run signoff/ruo_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_ruo_bank" \
  "signoff run signoff/ruo_apply.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_ruo_apply" \
  "signoff run signoff/ruo_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_ruo_top" \
  "signoff run signoff/ruo_bank.toml --early $(BUILD)/ruo_bank/place/ruo_bank.def --out $(BUILD)/signoff/ci_early_ruo_bank" \
  "signoff run signoff/ruo_apply.toml --early $(BUILD)/ruo_apply/synth/ruo_apply.v --out $(BUILD)/signoff/ci_early_ruo_apply" \
  "signoff run signoff/ruo_top.toml --early $(BUILD)/ruo_top/synth/ruo_top.v --out $(BUILD)/signoff/ci_early_ruo_top" \
  "python3 checks/floorplan_check.py ruo_bank $(BUILD)/ruo_bank/place/ruo_bank.def --config flow/ruo_bank/config.mk --floorplan-def $(BUILD)/ruo_bank/floorplan/ruo_bank.def"

ci: ci-flow $(BUILD)/ruo_apply/synth/ruo_apply.v $(BUILD)/ruo_top/synth/ruo_top.v
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# The partitions sign off first, since the top's check of its levels reads
# their reports. One whole run at a time: a run of the top takes most of the
# machine's memory.
.PHONY: $(addprefix signoff-,$(LEVELS)) own-checks handoff
signoff: $(addprefix signoff-,$(LEVELS)) own-checks

signoff-ruo_bank:  final-ruo_bank abstract-ruo_bank
signoff-ruo_apply: final-ruo_apply abstract-ruo_apply signoff-ruo_bank
signoff-ruo_top:   final-ruo_top signoff-ruo_apply
$(addprefix signoff-,$(LEVELS)):
	signoff run signoff/$(@:signoff-%=%).toml -j 4

# The targets that the sign-off command does not measure. Every check runs,
# and the target fails at the end if any of them failed.
final_netlists = $(foreach level,$(LEVELS),$(CHECKS_BUILD)/netlists/$(level)/final/$(level).v)

own-checks: final
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "== floorplan $$level"; \
	  views=""; \
	  if [ $$level = ruo_top ]; then views="--lef $(BUILD)/ruo_bank/views/ruo_bank.lef --lef $(BUILD)/ruo_apply/views/ruo_apply.lef"; fi; \
	  python3 checks/floorplan_check.py $$level $(BUILD)/$$level/final/$$level.def $$views \
	    --config flow/$$level/config.mk --floorplan-def $(BUILD)/$$level/floorplan/$$level.def \
	    || failed="$$failed floorplan-$$level"; \
	done; \
	echo "== SLVT share"; \
	python3 checks/vt_share.py $(BUILD)/ruo_top/final/ruo_top.def \
	  $(BUILD)/ruo_bank/final/ruo_bank.def $(BUILD)/ruo_bank/final/ruo_bank.def \
	  $(BUILD)/ruo_bank/final/ruo_bank.def $(BUILD)/ruo_bank/final/ruo_bank.def \
	  $(BUILD)/ruo_apply/final/ruo_apply.def || failed="$$failed vt-share"; \
	echo "== channels"; \
	python3 checks/channel_check.py $(BUILD)/ruo_top/final/ruo_top.def \
	  --lef $(BUILD)/ruo_bank/views/ruo_bank.lef --lef $(BUILD)/ruo_apply/views/ruo_apply.lef || failed="$$failed channels"; \
	echo "== four-state reset"; \
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST="$(final_netlists)" || failed="$$failed xprop"; \
	for level in $(LEVELS); do \
	  echo "== scan shift $$level"; \
	  $(MAKE) --no-print-directory check-scan LEVEL=$$level SCAN_STAGE=final || failed="$$failed scan-$$level"; \
	done; \
	echo "== flat timing"; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_STAGE=final || failed="$$failed flat-timing"; \
	if [ -n "$$failed" ]; then echo "own checks failing:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Hand-off views of every level: GDS, LEF, Liberty per corner, netlist,
# parasitics and the SDC of each mode.
HANDOFF := $(BUILD)/handoff
handoff: final abstract-ruo_bank abstract-ruo_apply
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v \
	     $(BUILD)/$$level/final/$$level.spef $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_mbist.sdc \
	     constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	cp $(BUILD)/ruo_bank/views/* $(BUILD)/ruo_apply/views/* $(HANDOFF)/

# Layout pictures for the documents, drawn by OpenROAD from the final DEFs.
.PHONY: pictures
pictures:
	for level in ruo_bank ruo_apply; do \
	  PICTURE_DEF=$(BUILD)/$$level/final/$$level.def PICTURE_LEFS="" PICTURE_PNG=doc/$${level}_layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_picture.tcl || exit 1; \
	done
	PICTURE_DEF=$(BUILD)/ruo_top/final/ruo_top.def PICTURE_PNG=doc/ruo_top_layout.png PICTURE_HIDE="M8 M9 V7 V8" \
	  PICTURE_LEFS="$(BUILD)/ruo_bank/views/ruo_bank.lef $(BUILD)/ruo_apply/views/ruo_apply.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_picture.tcl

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
$(BUILD)/ruo_top/final.hash:     HASH_INPUTS += $(foreach block,$(top_blocks),$(wildcard \
                                                  $(BLOCK_BUILD)/$(block)/final/$(block).gds)) \
                                                $(SCRIPTS)/final_stage.tcl $(SCRIPTS)/report_stage.tcl
