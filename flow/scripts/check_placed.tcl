# ----------------------------------------------------------------------------
# check_placed.tcl
# Constraints, macros and supplies of a placed level
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# ============================================================================
# Design at the slow corner
# ============================================================================

read_db $::env(STAGE_ODB)
foreach library [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_sdc $::env(SDC)

set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
  puts $findings
  fail "constraints leave endpoints or registers untimed"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name stands [$inst getOrient], not N or FN"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "$name overlaps $other_name"
    }
  }
  lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
puts "macros: [llength $macros]"

check_placement -verbose

# ============================================================================
# Supplies
# ============================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

puts "placement checks: $failures failures"
if {$failures > 0} { exit 1 }
