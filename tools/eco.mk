# ----------------------------------------------------------------------------
# eco.mk
# Tool invocations of the unsigned minimum ECO
# ----------------------------------------------------------------------------

# The ECO starts from release 1.1's final database of the apply engine, as
# make rebuilds it, and works in folders of its own under $(ECO_BUILD), so
# that the release's databases stay as they are.
ECO_BLOCK := $(ECO_BUILD)/blocks

eco_results = $(abspath $(ECO_BUILD))/$(1)/orfs/results/asap7/$(1)/base
eco_logs    = $(abspath $(ECO_BUILD))/$(1)/orfs/logs/asap7/$(1)/base
eco_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
              WORK_HOME=$(abspath $(ECO_BUILD))/$(1)/orfs BUILD_DIR=$(abspath $(BUILD)) \
              OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES) \
              SYNTH_NETLIST_FILES=$(abspath $(BUILD))/$(1)/synth/$(1).v \
              -o $(call eco_results,$(1))/1_2_yosys.v \
              -o $(call eco_results,$(1))/1_2_yosys.sdc

# The flow's own synthesis is marked as done with the release's netlist,
# which only stops the flow from running it: the layout is the release's.
define eco_start
	rm -rf $(abspath $(ECO_BUILD))/$(1)/orfs
	mkdir -p $(call eco_results,$(1)) $(call eco_logs,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call eco_results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call eco_results,$(1))/1_2_yosys.sdc
endef

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The reference of the equivalence check, from the patched copy.
$(ECO_APPLY)/synth.hash: HASH_INPUTS = $(addprefix $(ECO_SRC)/,$(call design_files,ruo_apply)) \
                                       tools/synth.tcl constraints/ruo_apply.sdc
$(ECO_APPLY)/synth.hash: | $(ECO_SRC)/patched.stamp

$(ECO_APPLY)/synth/ruo_apply.v: $(ECO_APPLY)/synth.hash
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTHESIS) $(CURDIR)/tools/synth.tcl ruo_apply $(abspath $(@D)) \
	  $(CURDIR)/constraints/ruo_apply.sdc $(NUM_CORES) > $(abspath $(@D))/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(@D)/synth.log

# ============================================================================
# ECO on the routed apply engine
# ============================================================================

$(ECO_APPLY)/eco.hash: HASH_INPUTS = flow/scripts/eco_unsigned_min.tcl flow/ruo_apply/config.mk \
                                     $(final_scripts_ruo_apply)

$(ECO_APPLY)/final.stamp: $(BUILD)/ruo_apply/final.stamp $(ECO_APPLY)/eco.hash
	$(call eco_start,ruo_apply)
	mkdir -p $(ECO_APPLY)/eco $(ECO_APPLY)/final
	cp $(BUILD)/ruo_apply/final/ruo_apply.odb $(call eco_results,ruo_apply)/6_eco_start.odb
	cp $(BUILD)/ruo_apply/final/ruo_apply.sdc $(call eco_results,ruo_apply)/6_eco_start.sdc
	cp $(BUILD)/ruo_apply/final/ruo_apply.sdc $(call eco_results,ruo_apply)/5_route.sdc
	$(call eco_flow,ruo_apply) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_unsigned_min.tcl RUN_LOG_NAME_STEM=6_eco \
	  > $(ECO_APPLY)/eco/eco.log 2>&1 || (tail -20 $(ECO_APPLY)/eco/eco.log; exit 1)
	grep -E "^ECO: [0-9]|^ECO: .*(compare on|copied|inverted,|for code 7$$)|^worst slack|^tns" $(ECO_APPLY)/eco/eco.log
	$(call eco_flow,ruo_apply) do-finish do-gds > $(ECO_APPLY)/eco/finish.log 2>&1 \
	  || (tail -20 $(ECO_APPLY)/eco/finish.log; exit 1)
	STAGE_ODB=$(call eco_results,ruo_apply)/6_final.odb STAGE_DEF=$(ECO_APPLY)/final/ruo_apply.def \
	  $(LAYOUT) -exit flow/scripts/save_def.tcl > $(ECO_APPLY)/final/save_def.log 2>&1
	for view in odb gds v spef sdc; do \
	  cp $(call eco_results,ruo_apply)/6_final.$$view $(ECO_APPLY)/final/ruo_apply.$$view || exit 1; \
	done
	cp $(abspath $(ECO_APPLY))/orfs/reports/asap7/ruo_apply/base/stage_final.rpt $(ECO_APPLY)/final/
	touch $@

# Each corner's timing view in a session of its own, from the final SDC
# without its driving cells, as for the release.
$(ECO_APPLY)/abstract.stamp: $(ECO_APPLY)/final.stamp
	mkdir -p $(ECO_APPLY)/views
	cp $(call eco_results,ruo_apply)/6_final.sdc $(ECO_APPLY)/views/stage.sdc
	sed -i '/set_driving_cell/d' $(call eco_results,ruo_apply)/6_final.sdc
	status=0; for corner in slow fast typical; do \
	  $(call eco_flow,ruo_apply) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract \
	    > $(ECO_APPLY)/views/$$corner.log 2>&1 || { status=1; break; }; \
	  cp $(call eco_results,ruo_apply)/ruo_apply_$$corner.lib $(ECO_APPLY)/views/; \
	done; \
	cp $(ECO_APPLY)/views/stage.sdc $(call eco_results,ruo_apply)/6_final.sdc; \
	exit $$status
	cp $(call eco_results,ruo_apply)/ruo_apply.lef $(ECO_APPLY)/views/
	touch $@

# ============================================================================
# Top with the changed partition
# ============================================================================

# The top's own layout is release 1.1's. Only its GDS is merged again, with
# the bank's release GDS and the apply engine's ECO GDS, which a folder of
# links presents to the top's flow settings as one build.
$(ECO_TOP)/final.stamp: $(BUILD)/ruo_top/final.stamp $(BUILD)/ruo_bank/abstract.stamp $(ECO_APPLY)/abstract.stamp
	$(call eco_start,ruo_top)
	mkdir -p $(ECO_BLOCK) $(ECO_TOP)/final
	ln -sfn $(abspath $(BUILD))/ruo_bank $(ECO_BLOCK)/ruo_bank
	ln -sfn $(abspath $(ECO_APPLY)) $(ECO_BLOCK)/ruo_apply
	for view in odb def sdc; do \
	  cp $(call results,ruo_top)/6_final.$$view $(call eco_results,ruo_top)/ || exit 1; \
	done
	$(call eco_flow,ruo_top) RUO_BLOCK_BUILD=$(abspath $(ECO_BLOCK)) do-gds > $(ECO_TOP)/final/gds.log 2>&1 \
	  || (tail -20 $(ECO_TOP)/final/gds.log; exit 1)
	cp $(call eco_results,ruo_top)/6_final.gds $(ECO_TOP)/final/ruo_top.gds
	cp $(call eco_results,ruo_top)/6_final.def $(ECO_TOP)/final/ruo_top.def
	touch $@
