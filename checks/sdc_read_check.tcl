# ----------------------------------------------------------------------------
# sdc_read_check.tcl
# Hand-off constraints read alone against the netlist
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

foreach name {READ_LIBERTY READ_NETLIST READ_SDC} {
  foreach file [setting $name] {
    if {![file readable $file]} { fail_to_run "$name: $file is missing" }
  }
}
set sdc [setting READ_SDC]
set design [setting READ_DESIGN]

# Explained gaps, one a line with the design, an object pattern and the reason.
set explained {}
if {[info exists ::env(READ_EXPLAINED)] && $::env(READ_EXPLAINED) ne ""} {
  if {[catch { open $::env(READ_EXPLAINED) } file]} { fail_to_run "$::env(READ_EXPLAINED) cannot be read" }
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] owner pattern reason
    if {$owner eq $design} { lappend explained $pattern $reason }
  }
  close $file
}

# ============================================================================
# Netlist
# ============================================================================

if {[catch {
  foreach lib [setting READ_LIBERTY] { read_liberty $lib }
  foreach netlist [setting READ_NETLIST] { read_verilog $netlist }
  link_design $design
} message]} {
  fail_to_run "netlist: $message"
}

# ============================================================================
# Constraints and their gaps
# ============================================================================

sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set read_report [sta::redirect_string_end]
if {$status} { fail_to_run "$sdc: $message" }

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]

proc reason {name} {
  foreach {pattern why} $::explained {
    if {[string match $pattern $name]} { return $why }
  }
  return ""
}

# Every warning of the reader fails. A gap that check_setup finds passes
# only when each object that it lists is explained.
set passed 0
set failed 0
foreach line [split $read_report \n] {
  if {[string match -nocase "warning*" $line] || [string match -nocase "error*" $line]} {
    puts "FAIL read: $line"
    incr failed
  }
}

set gaps {}
foreach line [split $setup_report \n] {
  if {[string match -nocase "warning*" $line]} {
    lappend gaps [list $line {}]
  } elseif {[string trim $line] ne "" && [llength $gaps]} {
    lset gaps end 1 [concat [lindex $gaps end 1] [list [string trim $line]]]
  }
}
foreach gap $gaps {
  lassign $gap warning names
  set open {}
  set reasons {}
  foreach name $names {
    set why [reason $name]
    if {$why eq ""} { lappend open $name } else { lappend reasons "$name: $why" }
  }
  if {[llength $names] && ![llength $open]} {
    puts "PASS explained, $warning"
    foreach why $reasons { puts "  $why" }
    incr passed
  } else {
    puts "FAIL $warning"
    if {[llength $open]} { puts "  unexplained: [join [lrange $open 0 19] {, }]" }
    incr failed
  }
}

if {$failed == 0} {
  puts "PASS $design [file tail $sdc]: read alone with no unmatched object"
  incr passed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
