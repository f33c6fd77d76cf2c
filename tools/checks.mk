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

.PHONY: check-xprop check-scan check-flat-timing check-netlist-sim check-drain-latency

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
XPROP_TB      ?= tb/ruo_xcheck_tb.sv

check-xprop: $(if $(XPROP_NETLIST),$(CELL_VARIANTS) $(XPROP_NETLIST))
	$(call run_check,$(XPROP_BUILD)/rtl.log,$(SIMULATOR) $(XPROP_RTL) models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv $(XPROP_TB) --top ruo_xcheck_tb)
ifneq ($(XPROP_NETLIST),)
	$(call run_check,$(XPROP_BUILD)/netlist.log,$(SIMULATOR) -nospecify $(NETLIST_MODELS) $(XPROP_NETLIST) $(XPROP_TB) --top ruo_xcheck_tb)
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
SCAN_TB      ?= tb/ruo_scan_tb.sv

# The bench sizes its chains by level. A netlist with more scan_in bits than
# the bench drives would leave chains unchecked, so the count of chain
# results must match the width of the level's scan_in port.
scan_width = python3 -c 'import re, sys; \
  text = "".join(open(path).read() for path in sys.argv[2:]); \
  body = re.search(r"\bmodule\s+" + sys.argv[1] + r"\b(.*?)\bendmodule", text, re.S); \
  width = body and re.search(r"\binput\s*\[(\d+):0\]\s*scan_in\s*;", body.group(1)); \
  print(int(width.group(1)) + 1 if width else 0)'

check-scan: $(CELL_VARIANTS) $(SCAN_NETLIST)
	$(call run_check,$(SCAN_BUILD)/shift.log,$(SIMULATOR) -nospecify $(NETLIST_MODELS) $(SCAN_NETLIST) $(SCAN_TB) --top ruo_scan_tb -G LEVEL=\"$(LEVEL)\")
	@ports=$$($(scan_width) $(LEVEL) $(SCAN_NETLIST)); \
	  results=$$(grep -Ec "^(PASS|FAIL) chain " $(SCAN_BUILD)/shift.log); \
	  if [ "$$ports" -eq 0 ] || [ "$$results" -ne "$$ports" ]; then \
	    echo "FAIL chains: $$results shifted, the netlist of $(LEVEL) has $$ports"; \
	    echo "$$(grep -c "^PASS chain " $(SCAN_BUILD)/shift.log) passed, 1 failed"; exit 1; \
	  fi; \
	  echo "PASS chains: every one of the $$ports scan_in bits shifted"

# ============================================================================
# Netlist simulation
# ============================================================================

# The top-level bench on the final netlists of every level, zero delay: the
# top, the bank (four instances) and the apply engine. The netlists are read
# as they stand, never rebuilt here.
NETSIM_NETLIST ?= $(foreach level,ruo_top ruo_bank ruo_apply,$(BUILD)/$(level)/final/$(level).v)
NETSIM_TB      ?= tb/ruo_ref_pkg.sv tb/ruo_tb.sv
NETSIM_TESTS   ?= mbist workload hot mbist_fault
NETSIM_PERIOD  ?= 1.0666
NETSIM_BUILD   ?= $(CHECKS_BUILD)/netlist_sim
NETSIM_DESIGN  ?= designs/ruo_top.json

# A run takes the plusargs of its entry in the top's design description, so
# the fault run injects the same SRAM faults as on the RTL.
netsim_plusargs = $(shell python3 -c 'import json, sys; \
  runs = json.load(open("$(NETSIM_DESIGN)"))["bench"]["plusargs"]; \
  print(next((run for run in runs if run.split()[0] == "+test=" + sys.argv[1]), "+test=" + sys.argv[1]))' $(1))
netsim_command = $(SIMULATOR) -nospecify $(NETLIST_MODELS) $(NETSIM_NETLIST) $(NETSIM_TB) \
                   --top ruo_tb $(call netsim_plusargs,$(1)) +period_ns=$(NETSIM_PERIOD)

# A run passes on exit status 0 with BENCH PASS as the bench's last verdict.
# A missing file, a crash or a time-out fails it.
define netsim_run
	@log=$(NETSIM_BUILD)/$(1).log; \
	  echo "$(call netsim_command,$(1))" > $$log; \
	  missing=$$(for file in $(NETLIST_MODELS) $(NETSIM_NETLIST) $(NETSIM_TB); do [ -f $$file ] || echo $$file; done); \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL $(1): cannot run, missing $$(echo $$missing)" | tee -a $$log; echo fail > $$log.result; exit 0; \
	  fi; \
	  timeout $(CHECK_TIMEOUT) $(call netsim_command,$(1)) >> $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  figures=$$(grep -E "^FIGURE " $$log | sed "s/^FIGURE //" | paste -sd, -); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "PASS $(1): $${figures:-no figure}"; echo pass > $$log.result; \
	  else \
	    first=$$(tail -n +2 $$log | grep -m1 -iE "^(ERROR|BENCH FAIL)|error:"); \
	    [ $$status -eq 124 ] && first="time-out after $(CHECK_TIMEOUT) s"; \
	    echo "FAIL $(1): exit status $$status, $${verdict:-no verdict}, $${figures:-no figure}"; \
	    echo "  first error: $${first:-none, see $$log}"; echo fail > $$log.result; \
	  fi

endef

check-netlist-sim: $(CELL_VARIANTS)
	@mkdir -p $(NETSIM_BUILD)
	@rm -f $(NETSIM_BUILD)/*.log $(NETSIM_BUILD)/*.log.result
	$(foreach test,$(NETSIM_TESTS),$(call netsim_run,$(test)))
	@passed=0; failed=0; \
	  for test in $(NETSIM_TESTS); do \
	    if [ "$$(cat $(NETSIM_BUILD)/$$test.log.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ============================================================================
# Drain latency on the bank
# ============================================================================

# The bank bench's latency runs on the bank's netlist of DRAIN_STAGE, zero
# delay, or on its RTL with DRAIN_VIEW=rtl. The bench reaches the bank at its
# ports alone, so the netlist needs only the package of sizes beside it.
# DRAIN_ARGS passes plusargs, for example +grant_limit=N.
DRAIN_VIEW    ?= netlist
DRAIN_STAGE   ?= final
DRAIN_NETLIST ?= $(CHECKS_BUILD)/netlists/ruo_bank/$(DRAIN_STAGE)/ruo_bank.v
DRAIN_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ruo_bank.json"))["files"]))')
DRAIN_TESTS   ?= latency credits
DRAIN_ARGS    ?=
DRAIN_BUILD   ?= $(CHECKS_BUILD)/drain_latency/$(DRAIN_VIEW)

drain_sources_netlist = -nospecify $(NETLIST_MODELS) rtl/ruo_pkg.sv $(DRAIN_NETLIST)
drain_sources_rtl     = $(DRAIN_RTL) models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv
drain_logs            = $(foreach test,$(DRAIN_TESTS),$(DRAIN_BUILD)/$(test).log)

define drain_run
$(call run_check,$(DRAIN_BUILD)/$(1).log,$(SIMULATOR) $(drain_sources_$(DRAIN_VIEW)) tb/ruo_bank_tb.sv --top ruo_bank_tb +test=$(1) $(DRAIN_ARGS))

endef

# Every run must end with a count line and exit 0. The runs together must
# also have measured at least one grant at the ports.
check-drain-latency: $(if $(filter netlist,$(DRAIN_VIEW)),$(CELL_VARIANTS) $(DRAIN_NETLIST))
	@rm -f $(drain_logs)
	$(foreach test,$(DRAIN_TESTS),$(call drain_run,$(test)))
	@grants=$$(grep -h "^grant to port:" $(drain_logs) | awk '{count += $$8} END {print count + 0}'); \
	  worst=$$(grep -h "^grant to port:" $(drain_logs) | awk '$$5 > worst {worst = $$5} END {print worst + 0}'); \
	  if [ "$$grants" -eq 0 ]; then \
	    echo "FAIL grant to port: no grant measured"; echo "0 passed, 1 failed"; exit 1; \
	  fi; \
	  echo "PASS grant to port: worst $$worst cycles over $$grants grants"

# ============================================================================
# Flat timing
# ============================================================================

# Every mode at both corners, one session each. The parasitics are those of
# each level's final stage, one file for both corners.
FLAT_STAGE       ?= final
FLAT_TOP         ?= ruo_top
FLAT_MODES       ?= func mbist shift
FLAT_CORNERS     ?= slow fast
FLAT_SDC_PATTERN ?= constraints/ruo_top_%.sdc
FLAT_TOP_NETLIST ?= $(CHECKS_BUILD)/netlists/ruo_top/$(FLAT_STAGE)/ruo_top.v
FLAT_NETLISTS    ?= $(FLAT_TOP_NETLIST) \
                    $(foreach level,ruo_bank ruo_apply,$(CHECKS_BUILD)/netlists/$(level)/$(FLAT_STAGE)/$(level).v)
FLAT_BUILD       ?= $(CHECKS_BUILD)/flat

# The top's constraints are resolved first on the top with the partitions'
# abstracts, then read into the flat design under their resolved names.
FLAT_ABSTRACT_LEF   ?= $(PARTITION_LEF)
FLAT_ABSTRACTS_slow ?= $(foreach level,ruo_bank ruo_apply,$(BUILD)/$(level)/views/$(level)_slow.lib)
FLAT_ABSTRACTS_fast ?= $(foreach level,ruo_bank ruo_apply,$(BUILD)/$(level)/views/$(level)_fast.lib)

flat_spef       = $(BUILD)/$(1)/$(FLAT_STAGE)/$(1).spef
flat_top_spef   = $(if $(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF),$(call flat_spef,ruo_top))
flat_block_spef = $(if $(FLAT_BLOCK_SPEF),$(FLAT_BLOCK_SPEF),\
                    $(foreach bank,0 1 2 3,u_bank$(bank) $(call flat_spef,ruo_bank)) \
                    u_apply $(call flat_spef,ruo_apply))
flat_logs       = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).log))

define flat_session
	-@rm -f $(FLAT_BUILD)/$(1)_$(2).sdc; \
	  FLAT_TOP=$(FLAT_TOP) FLAT_LIBERTY="$(liberty_$(2))" FLAT_ABSTRACTS="$(FLAT_ABSTRACTS_$(2))" \
	  FLAT_LEF="$(KIT_LEF_FILES)" FLAT_ABSTRACT_LEF="$(FLAT_ABSTRACT_LEF)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_top_spef) FLAT_SDC=$(subst %,$(1),$(FLAT_SDC_PATTERN)) \
	  FLAT_RESOLVED_SDC=$(FLAT_BUILD)/$(1)_$(2).sdc \
	  timeout $(CHECK_TIMEOUT) $(TIMER) checks/resolve_sdc.tcl > $(FLAT_BUILD)/$(1)_$(2)_sdc.log 2>&1; \
	  grep -E "^FAIL" $(FLAT_BUILD)/$(1)_$(2)_sdc.log; \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_LIBERTY="$(liberty_$(2))" \
	  FLAT_LEF="$(KIT_LEF_FILES)" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SDC=$(FLAT_BUILD)/$(1)_$(2).sdc \
	  FLAT_TOP_SPEF=$(call flat_top_spef) FLAT_BLOCK_SPEF="$(strip $(call flat_block_spef))" \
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

# ============================================================================
# One bench run on the RTL, for planted faults
# ============================================================================

# A run of the top-level bench on the RTL and bench files of a design
# description, with the plusargs of its entry there. It prints the bench's
# errors and verdict, and fails unless the run passes, so a planted fault's
# entry can name the error that must appear.
FAULT_DESIGN ?= designs/ruo_top_reset_guard.json
FAULT_RUN    ?= resets
FAULT_BUILD  ?= $(CHECKS_BUILD)/fault_runs

fault_sources = $(shell python3 -c 'import json; design = json.load(open("$(FAULT_DESIGN)")); \
  print(" ".join(design["files"] + ["models/fakeregfile_128x64.sv", "models/ICGx1_ASAP7_75t_R.sv"] + design["bench"]["files"]))')
fault_plusargs = $(shell python3 -c 'import json; \
  runs = json.load(open("$(FAULT_DESIGN)"))["bench"]["plusargs"]; \
  print(next(run for run in runs if run.split()[0] == "+test=$(FAULT_RUN)"))')

.PHONY: check-fault-run
check-fault-run:
	@mkdir -p $(FAULT_BUILD)
	@log=$(FAULT_BUILD)/$(FAULT_RUN).log; \
	  plusargs="$(fault_plusargs)"; \
	  if [ -z "$$plusargs" ]; then echo "FAIL $(FAULT_RUN): no such run in $(FAULT_DESIGN)"; exit 1; fi; \
	  timeout $(CHECK_TIMEOUT) $(SIMULATOR) $(fault_sources) --top ruo_tb $$plusargs > $$log 2>&1; status=$$?; \
	  grep -E "^(ERROR|BENCH )" $$log | head -20; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS $(FAULT_RUN)"; \
	  else echo "FAIL $(FAULT_RUN): exit status $$status, $${verdict:-no verdict}"; exit 1; fi
