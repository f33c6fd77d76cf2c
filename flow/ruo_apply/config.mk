# ----------------------------------------------------------------------------
# config.mk
# Apply engine layout settings
# ----------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME     = ruo_apply
export DESIGN_NICKNAME = ruo_apply
export PLATFORM        = asap7

export VERILOG_FILES   = $(PROJECT_DIR)/rtl/ruo_apply.sv
export SDC_FILE        = $(PROJECT_DIR)/constraints/ruo_apply.sdc
export RUO_SDC_FILE    = $(SDC_FILE)
export SCRIPTS         = $(PROJECT_DIR)/flow/scripts

# ============================================================================
# Libraries
# ============================================================================

export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Flops without a scan twin stay out of every repair, and so do the clock
# gates. The platform appends to this list, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* \
                                 DFFASRHQN* DHL* DLL* SDFL* ICG*

# ============================================================================
# Floorplan
# ============================================================================

# Synthesis gives 3,511 um2 of cells with 6,537 flops, and the scan swap
# adds 0.0745 um2 a flop (487 um2), so 3,998 um2 at the starting utilization
# of 62 % needs 6,448 um2 of core. A height of 145.8 um lets the engine span
# both bank rows of the top, and the width follows: 44.28 x 145.8 um, 61.9 %.
export DIE_AREA          = 0 0 46.224 147.96
export CORE_AREA         = 0.972 1.08 45.252 146.88
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export PDN_TCL             = $(SCRIPTS)/apply_pdn.tcl

# ============================================================================
# Spare cells
# ============================================================================

# A group holds each lane's part of the release 1.2 ECO (specification,
# section 8.6). The half-cell sum of the grid stays under 17.8 um, so that
# the 2 um move off a tap column and the snap to the row and the site keep
# every cell within 20 um of a group centre.
export SPARE_CELLS    = AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL AND2x2_ASAP7_75t_SL \
                        OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL OR2x2_ASAP7_75t_SL \
                        XOR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL \
                        NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R OR3x1_ASAP7_75t_SL \
                        INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIES     = 2
export SPARE_REACH    = 17.8
export SPARE_SHIFT    = 2

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(SCRIPTS)/apply_pins.tcl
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

# Margins are in ps, the libraries' unit. Hold repair on estimated wires
# (after the tree and after global routing) mends only ends that miss: a
# margin just under 0 keeps the repair from padding ends that already meet
# hold, which at the top took 1,500 buffers for no miss. The hold ECO on
# the routed database then repairs on extracted wires with 2 ps, which
# covers both the change from the estimate (under 2.3 ps at 19 ends in
# 20 on the layouts of release 1.0) and the 0.2 to 0.9 ps by which the
# sign-off extraction differed from the flow's (runs/hold_recovery.rst).
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = -0.01
export ECO_HOLD_MARGIN     = 2
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Final report
# ============================================================================

export POST_FINAL_REPORT_TCL = $(SCRIPTS)/final_stage.tcl
