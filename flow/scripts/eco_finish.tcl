# ----------------------------------------------------------------------------
# eco_finish.tcl
# Spliced ECO layout read back, extracted and timed
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SCRIPTS)/mesh_rc.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

if {$::env(ECO_WRITE)} {
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
  file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_final.sdc
}

# ============================================================================
# Paths through the spares
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_$::env(CORNERS).spef
write_spef $spef
read_spef $spef

set corner $::env(CORNERS)
set mode   $::env(ECO_MODE)
puts "ECO: corner $corner, mode $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_g\d+_} [$inst getName]] || [string match *_tie* [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend spares "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach spare [lsort -dictionary $spares] {
  set pin [get_pins $spare]
  foreach {kind limit} {setup max hold min} {
    set paths [find_timing_paths -through $pin -path_delay $limit -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "ECO: $corner $mode $kind $spare no path"
      continue
    }
    set path [lindex $paths 0]
    puts [format "ECO: %s %s %s %-22s slack %7.1f ps  %s -> %s" $corner $mode $kind $spare \
            [expr {[get_property $path slack] * 1.0}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
