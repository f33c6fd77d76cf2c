# ----------------------------------------------------------------------------
# hold_eco.tcl
# Hold repair on the routed database with extracted wires
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(RUO_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================

# One set of extraction rules serves both corners, and each corner reads the
# SPEF for itself: read once, the fast corner keeps the slow wire delays.
set spef $::env(RESULTS_DIR)/5_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}

puts "hold before the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "setup before the repair"
report_worst_slack -max -digits 1

# ============================================================================
# Repair
# ============================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# The top also keeps the earliest delays that the partitions were closed
# against, which their timing views do not ask for.
if {[info exists ::env(PAD_PARTITION_BUDGETS)] && $::env(PAD_PARTITION_BUDGETS)} {
  source $::env(SCRIPTS)/budget_pad.tcl
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "ECO: [llength $added] hold buffers added"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Every cell that was there keeps its place, so that only the new
# buffers' nets need new wires.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
                              -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing of the touched nets
# ============================================================================

# The repair has already removed the detailed wires of every net that it
# changed, so the incremental global route finds exactly those nets.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

# ============================================================================
# Result
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}
puts "hold after the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "setup after the repair"
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
