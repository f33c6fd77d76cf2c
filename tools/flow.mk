# ----------------------------------------------------------------------------
# flow.mk
# Tool invocations of every stage
# ----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
FLOW_HOME   ?= /opt/orfs/flow

results = $(abspath $(BUILD))/$(1)/orfs/results/asap7/$(1)/base
reports = $(abspath $(BUILD))/$(1)/orfs/reports/asap7/$(1)/base

# The netlist comes from synthesis, so the layout flow's own synthesis step is
# marked as done (-o) and never runs. Its database (1_synth.odb) is cleared
# with the floorplan, or a new netlist would not reach the layout.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
              WORK_HOME=$(abspath $(BUILD))/$(1)/orfs BUILD_DIR=$(abspath $(BUILD)) \
              OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES) \
              SYNTH_NETLIST_FILES=$(abspath $(BUILD))/$(1)/synth/$(1).v \
              -o $(call results,$(1))/1_2_yosys.v \
              -o $(call results,$(1))/1_2_yosys.sdc

# ============================================================================
# Synthesis
# ============================================================================

define synthesis_rule
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.hash
	mkdir -p $(BUILD)/$(1)/synth
	$(SYNTHESIS) tools/synth.tcl $(1) $(BUILD)/$(1)/synth constraints/$(1).sdc $(NUM_CORES) \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(BUILD)/$(1)/synth/synth.log
endef

# ============================================================================
# Layout stages
# ============================================================================

# $(1) level, $(2) stage, $(3) target of the layout flow, $(4) database of the
# stage, $(5) prefixes of the results to clear, $(6) stamp of the stage before
define layout_rule
$(BUILD)/$(1)/$(2).stamp: $(6) $(BUILD)/$(1)/$(2).hash
	mkdir -p $(call results,$(1)) $(BUILD)/$(1)/$(2)
	for prefix in $(5); do rm -f $(call results,$(1))/$$$${prefix}_*; done
	$(if $(filter final,$(2)),rm -f $(abspath $(BUILD))/$(1)/orfs/objects/asap7/$(1)/base/klayout.lyt)
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
	$(call layout_flow,$(1)) $(3)
	STAGE_ODB=$(call results,$(1))/$(4) STAGE_DEF=$(BUILD)/$(1)/$(2)/$(1).def \
	  $(LAYOUT) -exit flow/scripts/save_def.tcl > $(BUILD)/$(1)/$(2)/save_def.log 2>&1
	cp $(call results,$(1))/$(4) $(BUILD)/$(1)/$(2)/$(1).odb
	$(if $(filter $(report_stages),$(2)),cp $(call reports,$(1))/stage_$(2).rpt $(BUILD)/$(1)/$(2)/)
	$(if $(filter final,$(2)),$(call handoff_copy,$(1)))
	touch $$@
endef

# Stages whose hook writes a report of slack, area and threshold mix.
report_stages := place cts final

# The final stage also hands over its layout, netlist and parasitics. Its
# GDS merge reads the LEF paths in klayout.lyt, which the flow writes once
# and never renews, so the file is removed first: a top kept an old bank
# LEF there and placed the mirrored banks 14.6 um too low.
handoff_copy = for view in gds v spef sdc; do \
                 cp $(call results,$(1))/6_final.$$$$view $(BUILD)/$(1)/final/$(1).$$$$view || exit 1; \
               done

# ============================================================================
# Spare cells
# ============================================================================

# The groups are added to the floorplan's database, which placement reads.
# The stage starts from the floorplan stage's own copy, so a rerun never
# adds a second set.
define spare_rule
$(BUILD)/$(1)/spares.stamp: $(BUILD)/$(1)/floorplan.stamp $(BUILD)/$(1)/spares.hash
	mkdir -p $(BUILD)/$(1)/spares
	for prefix in 3 4 5 6; do rm -f $(call results,$(1))/$$$${prefix}_*; done
	cp $(BUILD)/$(1)/floorplan/$(1).odb $(call results,$(1))/2_floorplan.odb
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_cells.tcl RUN_LOG_NAME_STEM=2_5_spares \
	  > $(BUILD)/$(1)/spares/spares.log 2>&1 || (tail -20 $(BUILD)/$(1)/spares/spares.log; exit 1)
	grep -E "^SPARE: [0-9]" $(BUILD)/$(1)/spares/spares.log
	STAGE_ODB=$(call results,$(1))/2_floorplan.odb STAGE_DEF=$(BUILD)/$(1)/spares/$(1).def \
	  $(LAYOUT) -exit flow/scripts/save_def.tcl > $(BUILD)/$(1)/spares/save_def.log 2>&1
	cp $(call results,$(1))/2_floorplan.odb $(BUILD)/$(1)/spares/$(1).odb
	touch $$@
endef

# ============================================================================
# Hold ECO
# ============================================================================

# Hold repair on the routed database with extracted wires. It always starts
# from the routed database of the route stage, and writes the flow's routed
# database that the final stage reads.
define eco_rule
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/eco.hash
	mkdir -p $(BUILD)/$(1)/eco
	rm -f $(call results,$(1))/6_*
	cp $(BUILD)/$(1)/route/$(1).odb $(call results,$(1))/5_route.odb
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  > $(BUILD)/$(1)/eco/eco.log 2>&1 || (tail -20 $(BUILD)/$(1)/eco/eco.log; exit 1)
	grep -E "^ECO:|^worst slack|^tns|repair$$$$" $(BUILD)/$(1)/eco/eco.log
	STAGE_ODB=$(call results,$(1))/5_route.odb STAGE_DEF=$(BUILD)/$(1)/eco/$(1).def \
	  $(LAYOUT) -exit flow/scripts/save_def.tcl > $(BUILD)/$(1)/eco/save_def.log 2>&1
	cp $(call results,$(1))/5_route.odb $(BUILD)/$(1)/eco/$(1).odb
	touch $$@
endef

# ============================================================================
# Placement checks
# ============================================================================

define check_rule
$(BUILD)/$(1)/check.stamp: $(BUILD)/$(1)/place.stamp flow/scripts/check_placed.tcl
	LEVEL=$(1) STAGE_ODB=$(BUILD)/$(1)/place/$(1).odb SDC=constraints/$(1).sdc \
	  $(LAYOUT) -exit flow/scripts/check_placed.tcl > $(BUILD)/$(1)/check.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/check.log; exit 1)
	! grep -E "WARNING STA-[0-9]+.*(not found|matches nothing|no match|does nothing)" $(BUILD)/$(1)/check.log
	tail -8 $(BUILD)/$(1)/check.log
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
equivalence_dir = $$$$(cd $(BUILD)/$(1)/eqcheck && pwd -P)
equivalence_libs = $(shell sed -n "s|^ *- 'in/lib/\(.*\)'|\1|p" tools/eqcheck_$(1).yaml)
equivalence_rtl  = rtl/ruo_pkg.sv $(filter-out rtl/ruo_pkg.sv,$(RTL))

define equivalence_rule
$(BUILD)/$(1)/eqcheck.stamp: $(BUILD)/$(1)/place.stamp tools/eqcheck_$(1).yaml flow/scripts/write_netlist.tcl
	rm -rf $(BUILD)/$(1)/eqcheck/in
	mkdir -p $(BUILD)/$(1)/eqcheck/in/lib
	cp -r $(BUILD)/$(1)/synth/stages $(call equivalence_dir,$(1))/in/stages
	for lib in $(call equivalence_libs,$(1)); do cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$$$lib $(call equivalence_dir,$(1))/in/lib/; done
	STAGE_ODB=$(BUILD)/$(1)/place/$(1).odb NETLIST=$(call equivalence_dir,$(1))/in/net.v \
	  $(LAYOUT) -exit flow/scripts/write_netlist.tcl > $(BUILD)/$(1)/eqcheck/write_netlist.log 2>&1
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib $(call equivalence_dir,$(1))/in/lib/,$(call equivalence_libs,$(1))) \
	  --remove-port scan_out -o $(call equivalence_dir,$(1))/in/ref.v \
	  --findings $(call equivalence_dir,$(1))/ref.found $(equivalence_rtl) > $(BUILD)/$(1)/eqcheck/ref.log 2>&1
	cp tools/eqcheck_$(1).yaml $(call equivalence_dir,$(1))/job.yaml
	cd $(call equivalence_dir,$(1)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	  || (tail -5 eqcheck.log; exit 1)
	tail -1 $(BUILD)/$(1)/eqcheck/eqcheck.log | cut -c1-160
	touch $$@
endef

$(eval $(call equivalence_rule,ruo_bank))

equivalence: $(BUILD)/ruo_bank/eqcheck.stamp

# ============================================================================
# Abstracts
# ============================================================================

# Each corner's timing view is written in a session of its own, because with
# both corners loaded the fast view takes the slow clock-to-output. The
# stage's constraints lose their driving cells meanwhile: they name the slow
# library, and the model would count the clock port's driver into every arc.
ABSTRACT_STAGE ?= final
abstract_source_cts   := 4_cts
abstract_source_final := 6_final

define abstract_rule
$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/$(ABSTRACT_STAGE).stamp
	mkdir -p $(BUILD)/$(1)/views
	cp $(call results,$(1))/$(abstract_source_$(ABSTRACT_STAGE)).sdc $(BUILD)/$(1)/views/stage.sdc
	sed -i '/set_driving_cell/d' $(call results,$(1))/$(abstract_source_$(ABSTRACT_STAGE)).sdc
	status=0; for corner in slow fast typical; do \
	  $(call layout_flow,$(1)) ABSTRACT_SOURCE=$(abstract_source_$(ABSTRACT_STAGE)) \
	    CORNERS=$$$$corner do-generate_abstract > $(BUILD)/$(1)/views/$$$$corner.log 2>&1 \
	    || { status=1; break; }; \
	  cp $(call results,$(1))/$(1)_$$$$corner.lib $(BUILD)/$(1)/views/; \
	done; \
	cp $(BUILD)/$(1)/views/stage.sdc $(call results,$(1))/$(abstract_source_$(ABSTRACT_STAGE)).sdc; \
	exit $$$$status
	cp $(call results,$(1))/$(1).lef $(BUILD)/$(1)/views/
	touch $$@
endef

$(foreach level,ruo_bank ruo_apply,$(eval $(call abstract_rule,$(level))))

# ============================================================================
# Top abstract
# ============================================================================

# The top's LEF and timing views are written from the release's final
# database into a folder of their own, never into the top's build folder.
# As for the partitions, each corner has a session of its own and reads the
# final SDC without its driving cells.
TOP_VIEWS    ?= $(BUILD)/handoff/work/ruo_top_views
VIEW_THREADS ?= 4

top_view_kit_slow    := SS
top_view_kit_fast    := FF
top_view_kit_typical := TT
top_view_liberty = $(filter-out %/fakeregfile_128x64.lib,$(call kit_liberty,$(top_view_kit_$(1)))) \
                   $(foreach block,ruo_bank ruo_apply,$(call release_views,$(block))/$(block)_$(1).lib)

define top_view_session
	ABSTRACT_LIBERTY="$(call top_view_liberty,$(1))" ABSTRACT_ODB=$(release_dir_ruo_top)/final/ruo_top.odb \
	  ABSTRACT_SDC=$(TOP_VIEWS)/stage.sdc ABSTRACT_SPEF=$(release_dir_ruo_top)/final/ruo_top.spef \
	  ABSTRACT_LIB=$(TOP_VIEWS)/ruo_top_$(1).lib ABSTRACT_LEF=$(if $(filter slow,$(1)),$(TOP_VIEWS)/ruo_top.lef) \
	  $(LAYOUT) -no_init -threads $(VIEW_THREADS) -exit flow/scripts/top_abstract.tcl \
	  > $(TOP_VIEWS)/$(1).log 2>&1 || (tail -20 $(TOP_VIEWS)/$(1).log; exit 1)

endef

$(TOP_VIEWS)/abstract.stamp: $(release_dir_ruo_top)/final.stamp flow/scripts/top_abstract.tcl
	mkdir -p $(TOP_VIEWS)
	sed '/set_driving_cell/d' $(release_dir_ruo_top)/final/ruo_top.sdc > $(TOP_VIEWS)/stage.sdc
	$(foreach corner,slow fast typical,$(call top_view_session,$(corner)))
	touch $@

.PHONY: views-ruo_top
views-ruo_top: $(TOP_VIEWS)/abstract.stamp
