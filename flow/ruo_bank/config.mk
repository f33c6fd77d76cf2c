# ----------------------------------------------------------------------------
# config.mk
# Bucket bank layout settings
# ----------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME     = ruo_bank
export DESIGN_NICKNAME = ruo_bank
export PLATFORM        = asap7

export VERILOG_FILES   = $(PROJECT_DIR)/rtl/ruo_bank.sv
export SDC_FILE        = $(PROJECT_DIR)/constraints/ruo_bank.sdc
export RUO_SDC_FILE    = $(SDC_FILE)
export SCRIPTS         = $(PROJECT_DIR)/flow/scripts

# ============================================================================
# Libraries
# ============================================================================

export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY   = fake.*

# Flops without a scan twin stay out of every repair, and so do the clock
# gates. The platform appends to this list, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* \
                                 DFFASRHQN* DHL* DLL* SDFL* ICG*

# ============================================================================
# Floorplan
# ============================================================================

# Synthesis gives 2,066 um2 of cells and 2,938 flops beside the eight SRAMs
# (2,247 um2). The scan swap adds 0.0745 um2 a flop, 219 um2 in all, so
# 4,532 um2 at the starting utilization of 56 % needs 8,093 um2 of core.
# The width holds the SRAM row with four channels of 16.5 um, and the
# height is rounded to whole rows: 133.056 x 60.75 um, 56.1 %.
export DIE_AREA          = 0 0 135.0 62.91
export CORE_AREA         = 0.972 1.08 134.028 61.83
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO  = 1 1

export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/bank_macros.tcl
export PDN_TCL             = $(SCRIPTS)/bank_pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(SCRIPTS)/bank_pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export POST_DETAIL_PLACE_TCL         = $(SCRIPTS)/report_stage.tcl

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(SCRIPTS)/clock_tree.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPTS)/post_cts.tcl

# ============================================================================
# Repair
# ============================================================================

# Margins are in ps, the libraries' unit.
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 10
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 1
