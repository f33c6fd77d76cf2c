# ----------------------------------------------------------------------------
# top_abstract.tcl
# LEF abstract and one corner's timing view
# ----------------------------------------------------------------------------

foreach lib $::env(ABSTRACT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(ABSTRACT_SPEF)

# The model carries the clock tree's insertion delay, so no source latency
# may be added on top of it.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name $design -cell_name $design $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
