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

# The floorplan holds 2,406 um2 of cells (synthesis, one tie cell a pin and
# the scan swap) and 2,247 um2 of SRAMs, so the starting utilization of 56 %
# needs 8,309 um2 of core.
#
# The SRAM row blocks M2 to M4 over 34 um of the height, so every wire that
# runs east-west (read data into the 8:1 mux, write data out to the collars,
# the pointer selects) has only the logic strip below the row. At 133 um
# wide that strip was 27 um high, and about 900 nets had to cross a line
# where global routing counted 740 tracks. Pin channels of 10.8 um narrow
# the core to 110.106 um, and at 75.33 um high (56.1 %) the strip grows to
# 41 um. The pin wires that leave a channel can also drop on M5 over the
# SRAMs, so the narrower channel does not bind.
export DIE_AREA          = 0 0 112.05 77.49
export CORE_AREA         = 0.972 1.08 111.078 76.41
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO  = 1 1

export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/bank_macros.tcl
export PDN_TCL             = $(SCRIPTS)/bank_pdn.tcl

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
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/bank_pin_access.tcl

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
