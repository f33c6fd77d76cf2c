# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# One mode's constraints resolved into plain SDC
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

foreach name {SDC_LIBERTY_SLOW SDC_LIBERTY_FAST SDC_ODB SDC_SPEF SDC_SOURCE} {
  foreach file [setting $name] {
    if {![file readable $file]} { fail_to_run "$name: $file is missing" }
  }
}
set source [setting SDC_SOURCE]
set resolved [setting SDC_OUT]

# ============================================================================
# Final layout at both corners
# ============================================================================

# The layout resolved its constraints with both corners loaded, and the
# register nearest the mean clock arrival is chosen over both.
if {[catch {
  define_corners slow fast
  foreach lib [setting SDC_LIBERTY_SLOW] { read_liberty -corner slow $lib }
  foreach lib [setting SDC_LIBERTY_FAST] { read_liberty -corner fast $lib }
  read_db [setting SDC_ODB]
  read_spef [setting SDC_SPEF]
} message]} {
  fail_to_run "final layout: $message"
}

# ============================================================================
# Resolve
# ============================================================================

# The port budget helper counts from the propagated clock only once the
# tree is built.
set ::clock_tree_built 1
if {[catch { read_sdc $source } message]} {
  fail_to_run "constraints: $message"
}
if {[llength [all_clocks]] == 0} { fail_to_run "$source defines no clock" }

set written $resolved.written
file delete -force $written
if {[catch { write_sdc -digits 4 $written } message] || ![file exists $written]} {
  fail_to_run "constraints not written: $message"
}

# ============================================================================
# Plain copy
# ============================================================================

# The writer names the slow libraries in its header and in every driving
# cell, which a reader at another corner cannot find. Both are dropped.
set file [open $written]
set text [read $file]
close $file
file delete $written

set body {}
foreach line [split $text \n] {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  regsub { -library \S+} $line {} line
  lappend body $line
}

set references [dict create]
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $pin $clock
}

set header [list "# [file tail $resolved]" \
                 "# [file tail $source] resolved on the final layout" "#"]
dict for {pin clock} $references {
  set arrivals {}
  foreach corner {slow fast} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 2 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      fail_to_run "no rising arrival of $clock at $pin at the $corner corner"
    }
    lappend arrivals "$early:$late ps at $corner"
  }
  lappend header "# Port delays on $clock count from the clock at $pin." \
                 "# Its arrival after clk (early:late) is [join $arrivals { and }]." "#"
}

set file [open $resolved w]
puts $file [join [concat $header $body] \n]
close $file
puts "resolved $source into $resolved, [dict size $references] reference pin(s)"
exit 0
