# ----------------------------------------------------------------------------
# eco.mk
# Tool invocations of the metal-only ECOs
# ----------------------------------------------------------------------------

# Each ECO starts from the final database of the top before it, as make
# rebuilds it, and works in a folder of its own, so that earlier databases
# stay as they are.
eco_top     = $(BUILD)/eco_$(1)/ruo_top
eco_results = $(abspath $(call eco_top,$(1)))/orfs/results/asap7/ruo_top/base
eco_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/ruo_top/config.mk \
              WORK_HOME=$(abspath $(call eco_top,$(1)))/orfs BUILD_DIR=$(abspath $(BUILD)) \
              OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES) \
              SYNTH_NETLIST_FILES=$(abspath $(BUILD))/ruo_top/synth/ruo_top.v \
              -o $(call eco_results,$(1))/1_2_yosys.v \
              -o $(call eco_results,$(1))/1_2_yosys.sdc

# Spares that the ECOs before this one used.
eco_used_config_guard :=
eco_used_reset_guard  := $(abspath $(BUILD))/eco_config_guard/ruo_top/final/spares_used.tsv

define eco_top_rules

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The reference of the equivalence check, from the patched copy.
$(call eco_top,$(1))/synth.hash: HASH_INPUTS = $(addprefix $(BUILD)/eco_$(1)/src/,$(call design_files,ruo_top)) \
                                               tools/synth.tcl constraints/ruo_top.sdc
$(call eco_top,$(1))/synth.hash: | $(BUILD)/eco_$(1)/src/patched.stamp

$(call eco_top,$(1))/synth/ruo_top.v: $(call eco_top,$(1))/synth.hash
	mkdir -p $$(@D)
	cd $(BUILD)/eco_$(1)/src && $(SYNTHESIS) $(CURDIR)/tools/synth.tcl ruo_top $$(abspath $$(@D)) \
	  $(CURDIR)/constraints/ruo_top.sdc $(NUM_CORES) > $$(abspath $$(@D))/synth.log 2>&1 \
	  || (tail -20 $$(@D)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $$(@D)/synth.log

# ============================================================================
# ECO on the routed top
# ============================================================================

# Netlist edits, routing of the changed nets alone, the splice into the
# edited layout and its check, then the views: the layout read back and
# timed at each corner and in each mode in a session of its own, and the
# GDS merge.
$(call eco_top,$(1))/eco.hash: HASH_INPUTS = flow/scripts/eco_$(1).tcl flow/scripts/eco_common.tcl \
                                             flow/scripts/eco_splice.py flow/scripts/eco_finish.tcl \
                                             flow/ruo_top/config.mk flow/scripts/mesh_rc.tcl

$(call eco_top,$(1))/final.stamp: $(eco_start_$(1))/final.stamp $(call eco_top,$(1))/eco.hash
	rm -rf $(abspath $(call eco_top,$(1)))/orfs $(call eco_top,$(1))/eco $(call eco_top,$(1))/final
	mkdir -p $(call eco_results,$(1)) $(abspath $(call eco_top,$(1)))/orfs/logs/asap7/ruo_top/base \
	  $(call eco_top,$(1))/eco $(call eco_top,$(1))/final
	cp $(BUILD)/ruo_top/synth/ruo_top.v $(call eco_results,$(1))/1_2_yosys.v
	cp constraints/ruo_top.sdc $(call eco_results,$(1))/1_2_yosys.sdc
	cp $(eco_start_$(1))/final/ruo_top.odb $(call eco_results,$(1))/6_eco_start.odb
	cp $(eco_start_$(1))/final/ruo_top.sdc $(call eco_results,$(1))/6_eco_start.sdc
	$(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_$(1).tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_OUT=$(abspath $(call eco_top,$(1)))/eco ECO_USED_BEFORE="$(eco_used_$(1))" \
	  > $(call eco_top,$(1))/eco/eco.log 2>&1 || (tail -20 $(call eco_top,$(1))/eco/eco.log; exit 1)
	grep -E "^ECO: " $(call eco_top,$(1))/eco/eco.log
	grep -E "Number of violations|Total wire length =" $(call eco_top,$(1))/eco/eco.log | tail -2
	python3 flow/scripts/eco_splice.py $(eco_start_$(1))/final/ruo_top.def $(call eco_top,$(1))/eco/eco_netlist.def \
	  $(call eco_top,$(1))/eco/eco_routed.def $(call eco_top,$(1))/eco/changed_nets.txt \
	  --out $(call eco_top,$(1))/final/ruo_top.def
	for corner in slow fast; do for mode in func mbist shift; do \
	  log=$(call eco_top,$(1))/eco/finish_$$$${corner}_$$$$mode.log; \
	  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_$$$${corner}_$$$$mode \
	    ECO_DEF=$(abspath $(call eco_top,$(1)))/final/ruo_top.def \
	    ECO_WRITE=$$$$([ $$$$corner$$$$mode = slowfunc ] && echo 1 || echo 0) \
	    ECO_SDC=$(CURDIR)/constraints/ruo_top_$$$$mode.sdc ECO_MODE=$$$$mode CORNERS=$$$$corner > $$$$log 2>&1 \
	    || (tail -20 $$$$log; exit 1); \
	  grep -E "^ECO: |^worst slack" $$$$log; \
	done; done
	cp $(call eco_top,$(1))/final/ruo_top.def $(call eco_results,$(1))/6_final.def
	$(call eco_flow,$(1)) do-gds > $(call eco_top,$(1))/eco/gds.log 2>&1 \
	  || (tail -20 $(call eco_top,$(1))/eco/gds.log; exit 1)
	cp $(call eco_results,$(1))/6_final.gds $(call eco_top,$(1))/final/ruo_top.gds
	cp $(call eco_results,$(1))/6_final.odb $(call eco_top,$(1))/final/ruo_top.odb
	cp $(call eco_results,$(1))/6_final.v $(call eco_top,$(1))/final/ruo_top.v
	cp $(call eco_results,$(1))/6_final.sdc $(call eco_top,$(1))/final/ruo_top.sdc
	cp $(call eco_results,$(1))/6_eco_slow.spef $(call eco_top,$(1))/final/ruo_top.spef
	cp $(call eco_top,$(1))/eco/spares_used.tsv $(call eco_top,$(1))/eco/changed_nets.txt $(call eco_top,$(1))/final/
	touch $$@
endef
$(foreach eco,$(ECOS),$(eval $(call eco_top_rules,$(eco))))
