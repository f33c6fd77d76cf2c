# ----------------------------------------------------------------------------
# eco.mk
# Tool invocations of the configuration guard ECO
# ----------------------------------------------------------------------------

# The ECO starts from release 1.3's final database of the top, as make
# rebuilds it, and works in a folder of its own, so that the release's
# databases stay as they are.
eco_results = $(abspath $(ECO_TOP))/orfs/results/asap7/ruo_top/base
eco_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/ruo_top/config.mk \
              WORK_HOME=$(abspath $(ECO_TOP))/orfs BUILD_DIR=$(abspath $(BUILD)) \
              OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES) \
              SYNTH_NETLIST_FILES=$(abspath $(BUILD))/ruo_top/synth/ruo_top.v \
              -o $(eco_results)/1_2_yosys.v \
              -o $(eco_results)/1_2_yosys.sdc

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The reference of the equivalence check, from the patched copy.
$(ECO_TOP)/synth.hash: HASH_INPUTS = $(addprefix $(ECO_SRC)/,$(call design_files,ruo_top)) \
                                     tools/synth.tcl constraints/ruo_top.sdc
$(ECO_TOP)/synth.hash: | $(ECO_SRC)/patched.stamp

$(ECO_TOP)/synth/ruo_top.v: $(ECO_TOP)/synth.hash
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTHESIS) $(CURDIR)/tools/synth.tcl ruo_top $(abspath $(@D)) \
	  $(CURDIR)/constraints/ruo_top.sdc $(NUM_CORES) > $(abspath $(@D))/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(@D)/synth.log

# ============================================================================
# ECO on the routed top
# ============================================================================

# Netlist edits, routing of the changed nets alone, the splice into the
# edited layout and its check, then the views: the layout read back and
# timed at each corner in a session of its own, and the GDS merge.
$(ECO_TOP)/eco.hash: HASH_INPUTS = flow/scripts/eco_config_guard.tcl flow/scripts/eco_splice.py \
                                   flow/scripts/eco_finish.tcl flow/ruo_top/config.mk flow/scripts/mesh_rc.tcl

$(ECO_TOP)/final.stamp: $(BUILD)/ruo_top/final.stamp $(ECO_TOP)/eco.hash
	rm -rf $(abspath $(ECO_TOP))/orfs $(ECO_TOP)/eco $(ECO_TOP)/final
	mkdir -p $(eco_results) $(abspath $(ECO_TOP))/orfs/logs/asap7/ruo_top/base $(ECO_TOP)/eco $(ECO_TOP)/final
	cp $(BUILD)/ruo_top/synth/ruo_top.v $(eco_results)/1_2_yosys.v
	cp constraints/ruo_top.sdc $(eco_results)/1_2_yosys.sdc
	cp $(BUILD)/ruo_top/final/ruo_top.odb $(eco_results)/6_eco_start.odb
	cp $(BUILD)/ruo_top/final/ruo_top.sdc $(eco_results)/6_eco_start.sdc
	$(call eco_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_config_guard.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_OUT=$(abspath $(ECO_TOP))/eco > $(ECO_TOP)/eco/eco.log 2>&1 || (tail -20 $(ECO_TOP)/eco/eco.log; exit 1)
	grep -E "^ECO: " $(ECO_TOP)/eco/eco.log
	grep -E "Number of violations|Total wire length =" $(ECO_TOP)/eco/eco.log | tail -2
	python3 flow/scripts/eco_splice.py $(BUILD)/ruo_top/final/ruo_top.def $(ECO_TOP)/eco/eco_netlist.def \
	  $(ECO_TOP)/eco/eco_routed.def $(ECO_TOP)/eco/changed_nets.txt --out $(ECO_TOP)/final/ruo_top.def
	for corner in slow fast; do \
	  $(call eco_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_$$corner \
	    ECO_DEF=$(abspath $(ECO_TOP))/final/ruo_top.def ECO_WRITE=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    CORNERS=$$corner > $(ECO_TOP)/eco/finish_$$corner.log 2>&1 \
	    || (tail -20 $(ECO_TOP)/eco/finish_$$corner.log; exit 1); \
	  grep -E "^ECO: |^worst slack" $(ECO_TOP)/eco/finish_$$corner.log; \
	done
	cp $(ECO_TOP)/final/ruo_top.def $(eco_results)/6_final.def
	$(call eco_flow) do-gds > $(ECO_TOP)/eco/gds.log 2>&1 || (tail -20 $(ECO_TOP)/eco/gds.log; exit 1)
	cp $(eco_results)/6_final.gds $(ECO_TOP)/final/ruo_top.gds
	cp $(eco_results)/6_final.odb $(ECO_TOP)/final/ruo_top.odb
	cp $(eco_results)/6_final.v $(ECO_TOP)/final/ruo_top.v
	cp $(eco_results)/6_final.sdc $(ECO_TOP)/final/ruo_top.sdc
	cp $(eco_results)/6_eco_slow.spef $(ECO_TOP)/final/ruo_top.spef
	cp $(ECO_TOP)/eco/spares_used.tsv $(ECO_TOP)/eco/changed_nets.txt $(ECO_TOP)/final/
	touch $@
