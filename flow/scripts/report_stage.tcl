# ----------------------------------------------------------------------------
# report_stage.tcl
# Slack, utilization and threshold mix of a stage
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
if {![info exists ::report_stage]} { set ::report_stage place }
set report $::env(REPORTS_DIR)/stage_$::report_stage.rpt

# The final stage is timed on its extracted parasitics, read once a corner so
# that the fast corner's hold is not taken from the slow corner's reading.
if {$::report_stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Area and threshold voltage mix
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set out [open $report w]
puts $out [format "%-20s %s"     stage        $::report_stage]
puts $out [format "%-20s %d"     cells        $cells]
puts $out [format "%-20s %d"     flops        $flops]
puts $out [format "%-20s %.1f"   cell_area_um2  $cell_area]
puts $out [format "%-20s %.1f"   macro_area_um2 $macro_area]
puts $out [format "%-20s %.1f"   core_area_um2  $core_area]
puts $out [format "%-20s %.1f"   utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "%-20s %.1f"   slvt_pct     [expr {100.0 * $slvt / max($cells, 1)}]]

# ============================================================================
# Timing
# ============================================================================

foreach corner {slow fast} {
  puts $out [format "%-20s %.1f" setup_wns_$corner [worst_slack -max -corner $corner]]
  puts $out [format "%-20s %.1f" setup_tns_$corner [total_negative_slack -max -corner $corner]]
  puts $out [format "%-20s %.1f" hold_wns_$corner  [worst_slack -min -corner $corner]]
  puts $out [format "%-20s %.1f" hold_tns_$corner  [total_negative_slack -min -corner $corner]]
}
foreach command {
  {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
  {report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout}}
  {report_checks -path_delay min -corner fast -group_path_count 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  with_output_to_variable text $command
  puts $out $text
}
close $out
