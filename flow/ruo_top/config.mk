# ----------------------------------------------------------------------------
# config.mk
# Engine top layout settings
# ----------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME     = ruo_top
export DESIGN_NICKNAME = ruo_top
export PLATFORM        = asap7

export VERILOG_FILES   = $(PROJECT_DIR)/rtl/ruo_top.sv
export SDC_FILE        = $(PROJECT_DIR)/constraints/ruo_top.sdc
export RUO_SDC_FILE    = $(SDC_FILE)
export SCRIPTS         = $(PROJECT_DIR)/flow/scripts

# ============================================================================
# Libraries
# ============================================================================

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

# The partitions come in as their abstracts, one timing view a corner. The
# Makefile can point RUO_BLOCK_BUILD at another build folder.
RUO_BLOCK_BUILD       ?= $(BUILD_DIR)
export BLOCK_VIEWS     = $(RUO_BLOCK_BUILD)/ruo_bank/views $(RUO_BLOCK_BUILD)/ruo_apply/views
export ADDITIONAL_LEFS = $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*.lef))
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*_slow.lib))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*_fast.lib))

# Flops without a scan twin stay out of every repair, and so do the clock
# gates. The platform appends to this list, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* \
                                 DFFASRHQN* DHL* DLL* SDFL* ICG*

# ============================================================================
# Floorplan
# ============================================================================

# The 2:1 outline of 331.56 x 165.78 um holds the partitions with no north
# strip. The banks of 112.05 x 77.49 um fill the core's height with the
# centre channel of 8.1 um between the rows. East of them lie a channel of
# 8.1 um, the apply engine of 46.22 x 147.96 um and an east column of 8.1 um
# for the egress port buffers. The west column of 34.8 um takes the ingress
# logic, and the control logic shares it and the channels. Every column and
# channel is at least 8.1 um wide, so each one holds a pair of supply straps
# on M5 and M7 at their 5.4 um pitch.
export DIE_AREA          = 0 0 331.56 165.78
export CORE_AREA         = 1.08 1.08 330.48 164.7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# No halo from the macro placer: its soft blockages would fill the narrow
# channels and the east column, and push the port buffers away from the
# apply engine's pins.
export MACRO_PLACE_HALO  = 0 0

export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/top_macros.tcl
export PDN_TCL             = $(SCRIPTS)/top_pdn.tcl

# ============================================================================
# Spare cells
# ============================================================================

# The top holds no reduction, so its groups are small (specification,
# section 8.6). The channel west of the apply engine and the east column are
# left out of the row area, and the half-cell sum of the grid stays under
# 17.8 um, so that the 2 um move off a tap column and the snap to the row
# and the site keep every cell within 20 um of a group centre.
export SPARE_CELLS       = AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
                           NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SPARE_TIE_CELL    = TIELOx1_ASAP7_75t_R
export SPARE_TIES        = 1
export SPARE_REACH       = 17.8
export SPARE_SHIFT       = 2
export SPARE_SKIP_BESIDE = ruo_apply

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(SCRIPTS)/top_pins.tcl

# The north pins lie over the banks, which use M1 to M5, so they are drawn
# on M7.
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M7
export POST_DETAIL_PLACE_TCL         = $(SCRIPTS)/report_stage.tcl

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(SCRIPTS)/clock_tree.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPTS)/top_clock.tcl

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

# The hold ECO also pads the partition pins where the top gives a partition
# less than the earliest delay it was closed against (budget_pad.tcl).
export PAD_PARTITION_BUDGETS = 1
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Final
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(SCRIPTS)/mesh_rc.tcl
export POST_FINAL_REPORT_TCL = $(SCRIPTS)/final_stage.tcl

# The partitions' GDS are merged in. The SRAMs have no layout of their own.
export ADDITIONAL_GDS  = $(wildcard $(RUO_BLOCK_BUILD)/ruo_bank/final/ruo_bank.gds \
                                    $(RUO_BLOCK_BUILD)/ruo_apply/final/ruo_apply.gds)
export GDS_ALLOW_EMPTY = fake.*
