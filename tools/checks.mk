# ----------------------------------------------------------------------------
# checks.mk
# Project checks on the simulator and the timer
# ----------------------------------------------------------------------------

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
CHECKS_BUILD  ?= $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_SEED    ?= 1
CHECK_TIMEOUT ?= 3600

SIMULATOR := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED)
TIMER     := /usr/local/bin/laypnr -no_init -threads $(CHECK_THREADS) -exit

.PHONY: check-xprop check-scan check-flat-timing

# ============================================================================
# Kit views
# ============================================================================

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SIM := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

KIT_LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(KIT_LEF)/fakeregfile_128x64.lef
PARTITION_LEF ?= $(BUILD)/ruo_bank/views/ruo_bank.lef $(BUILD)/ruo_apply/views/ruo_apply.lef

kit_liberty = $(foreach vt,RVT LVT SLVT,\
                $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(KIT_LIB)/fakeregfile_128x64.lib
liberty_slow := $(call kit_liberty,SS)
liberty_fast := $(call kit_liberty,FF)

KIT_CELL_MODELS := $(KIT_SIM)/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(KIT_SIM)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   $(KIT_SIM)/asap7sc7p5t_OA_RVT_TT_201020.v \
                   $(KIT_SIM)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(KIT_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_VARIANTS   := $(CHECKS_BUILD)/cells/cells_L.v $(CHECKS_BUILD)/cells/cells_SL.v
NETLIST_MODELS   = $(KIT_CELL_MODELS) $(CELL_VARIANTS) models/fakeregfile_128x64.sv

# The kit models the RVT cells alone. LVT and SLVT cells behave alike, so
# they get run-time copies under their own names, without the primitives
# that the RVT file already defines.
$(CHECKS_BUILD)/cells/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Netlist of a level's stage from its DEF, for example
# $(CHECKS_BUILD)/netlists/ruo_bank/place/ruo_bank.v
$(CHECKS_BUILD)/netlists/%.v: $(BUILD)/%.def checks/def_to_verilog.tcl
	@mkdir -p $(@D)
	NETLIST_LEF="$(KIT_LEF_FILES) $(wildcard $(PARTITION_LEF))" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(TIMER) checks/def_to_verilog.tcl > $@.log 2>&1 || (tail -20 $@.log; rm -f $@; exit 1)

# Runs one check into its log, and passes only on exit status 0 and a
# closing line with no failure.
define run_check
	@mkdir -p $(dir $(1))
	@echo "$(2)" > $(1)
	@timeout $(CHECK_TIMEOUT) $(2) >> $(1) 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|samples|[0-9]+ passed)" $(1); \
	  if grep -Eq "^[0-9]+ passed, 0 failed$$" $(1) && [ $$status -eq 0 ]; then exit 0; fi; \
	  echo "FAIL $(1): exit status $$status"; \
	  grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(1) || echo "0 passed, 1 failed"; \
	  exit 1
endef

# ============================================================================
# Four-state reset check
# ============================================================================

# XPROP_NETLIST adds a run on gates: the top's netlist and both partitions'.
XPROP_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ruo_top.json"))["files"]))')
XPROP_NETLIST ?=
XPROP_BUILD   ?= $(CHECKS_BUILD)/xprop

check-xprop: $(if $(XPROP_NETLIST),$(CELL_VARIANTS))
	$(call run_check,$(XPROP_BUILD)/rtl.log,$(SIMULATOR) $(XPROP_RTL) models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv tb/ruo_xcheck_tb.sv --top ruo_xcheck_tb)
ifneq ($(XPROP_NETLIST),)
	$(call run_check,$(XPROP_BUILD)/netlist.log,$(SIMULATOR) -nospecify $(NETLIST_MODELS) $(XPROP_NETLIST) tb/ruo_xcheck_tb.sv --top ruo_xcheck_tb)
endif

# ============================================================================
# Scan shift
# ============================================================================

# A level's stitched netlist is written from its DEF of SCAN_STAGE. The top
# needs the partitions' netlists of the same stage too.
LEVEL        ?= ruo_top
SCAN_STAGE   ?= place
scan_levels   = $(if $(filter ruo_top,$(LEVEL)),ruo_top ruo_bank ruo_apply,$(LEVEL))
SCAN_NETLIST ?= $(foreach level,$(scan_levels),$(CHECKS_BUILD)/netlists/$(level)/$(SCAN_STAGE)/$(level).v)
SCAN_BUILD   ?= $(CHECKS_BUILD)/scan/$(LEVEL)

check-scan: $(CELL_VARIANTS) $(SCAN_NETLIST)
	$(call run_check,$(SCAN_BUILD)/shift.log,$(SIMULATOR) -nospecify $(NETLIST_MODELS) $(SCAN_NETLIST) tb/ruo_scan_tb.sv --top ruo_scan_tb -G LEVEL=\"$(LEVEL)\")

# ============================================================================
# Flat timing
# ============================================================================

# Every mode at both corners, one session each. The parasitics are those
# that sign-off extracted for each level.
FLAT_STAGE       ?= final
FLAT_TOP         ?= ruo_top
FLAT_MODES       ?= func mbist shift
FLAT_CORNERS     ?= slow fast
FLAT_SDC_PATTERN ?= constraints/ruo_top_%.sdc
FLAT_SPEF_DIR    ?= $(BUILD)/signoff
FLAT_SPEF_slow   ?= SS
FLAT_SPEF_fast   ?= FF
FLAT_NETLISTS    ?= $(foreach level,ruo_top ruo_bank ruo_apply,$(CHECKS_BUILD)/netlists/$(level)/$(FLAT_STAGE)/$(level).v)
FLAT_BUILD       ?= $(CHECKS_BUILD)/flat

flat_spef       = $(FLAT_SPEF_DIR)/$(1)/parasitics/$(FLAT_SPEF_$(2)).spef
flat_top_spef   = $(if $(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF),$(call flat_spef,ruo_top,$(1)))
flat_block_spef = $(if $(FLAT_BLOCK_SPEF),$(FLAT_BLOCK_SPEF),\
                    $(foreach bank,0 1 2 3,u_bank$(bank) $(call flat_spef,ruo_bank,$(1))) \
                    u_apply $(call flat_spef,ruo_apply,$(1)))
flat_logs       = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).log))

define flat_session
	-@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_LIBERTY="$(liberty_$(2))" \
	  FLAT_LEF="$(KIT_LEF_FILES)" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SDC=$(subst %,$(1),$(FLAT_SDC_PATTERN)) \
	  FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_BLOCK_SPEF="$(strip $(call flat_block_spef,$(2)))" \
	  timeout $(CHECK_TIMEOUT) $(TIMER) checks/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2).log 2>&1; \
	  grep -E "^(PASS|FAIL)" $(FLAT_BUILD)/$(1)_$(2).log

endef

check-flat-timing: $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(flat_logs)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	@passed=0; failed=0; \
	  for log in $(flat_logs); do \
	    line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	    if [ -z "$$line" ]; then echo "FAIL $$log: no result"; failed=$$((failed + 1)); continue; fi; \
	    set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	  done; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
