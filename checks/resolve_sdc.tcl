# ----------------------------------------------------------------------------
# resolve_sdc.tcl
# Top constraints resolved on the partitions' abstracts
# ----------------------------------------------------------------------------

proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  puts "0 passed, 1 failed"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_to_run "$name is not set"
  }
  return [string trim $::env($name)]
}

foreach name {FLAT_LIBERTY FLAT_ABSTRACTS FLAT_LEF FLAT_ABSTRACT_LEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} {
  foreach file [setting $name] {
    if {![file readable $file]} { fail_to_run "$name: $file is missing" }
  }
}

# ============================================================================
# Top with abstracts
# ============================================================================

# The top's constraints find their objects by query, as the top's own flow
# sees them, with every partition a black box. Flat, a query such as every
# clock gate of the hierarchy would also match the partitions' own cells.
if {[catch {
  foreach lib [concat [setting FLAT_LIBERTY] [setting FLAT_ABSTRACTS]] { read_liberty $lib }
  set lef_files [setting FLAT_LEF]
  read_lef -tech [lindex $lef_files 0]
  foreach lef [concat [lrange $lef_files 1 end] [setting FLAT_ABSTRACT_LEF]] { read_lef -library $lef }
  read_verilog [setting FLAT_TOP_NETLIST]
  link_design [setting FLAT_TOP]
  read_spef [setting FLAT_TOP_SPEF]
} message]} {
  fail_to_run "top with abstracts: $message"
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
if {[catch { read_sdc [setting FLAT_SDC] } message]} {
  fail_to_run "constraints: $message"
}
if {[llength [all_clocks]] == 0} { fail_to_run "the constraints define no clock" }

set resolved [setting FLAT_RESOLVED_SDC]
file delete -force $resolved
if {[catch { write_sdc $resolved } message] || ![file exists $resolved]} {
  fail_to_run "resolved constraints not written: $message"
}
puts "resolved [setting FLAT_SDC] into $resolved"
exit 0
