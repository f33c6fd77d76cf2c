# ----------------------------------------------------------------------------
# partition_budgets.tcl
# Top timing at every partition pin, one corner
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

foreach name {BUDGET_LIBERTY BUDGET_ODB BUDGET_SPEF BUDGET_SDC} {
  foreach file [setting $name] {
    if {![file readable $file]} { fail_to_run "$name: $file is missing" }
  }
}
set corner [setting BUDGET_CORNER]
if {$corner ni {slow fast}} { fail_to_run "BUDGET_CORNER is $corner, not slow or fast" }
set side [expr {$corner eq "slow" ? "max" : "min"}]

# ============================================================================
# Top with the partitions' views
# ============================================================================

if {[catch {
  foreach lib [setting BUDGET_LIBERTY] { read_liberty $lib }
  read_db [setting BUDGET_ODB]
  read_spef [setting BUDGET_SPEF]
  read_sdc [setting BUDGET_SDC]
} message]} {
  fail_to_run "top: $message"
}

set clock ""
foreach candidate [all_clocks] {
  if {[get_full_name [get_property $candidate sources]] eq "clk"} { set clock [get_name $candidate] }
}
if {$clock eq ""} { fail_to_run "no clock on the port clk" }

# ============================================================================
# Pins
# ============================================================================

# Setup budgets come from the slow corner (latest arrival, earliest required
# time) and hold budgets from the fast one. The early and late clock arrival
# at each partition's clk pin are written beside them.
proc clock_arrival {pin clock} {
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    fail_to_run "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

set out [open [setting BUDGET_OUT] w]
puts $out [join {instance partition pin direction clock clock_early clock_late kind value} \t]
set pins 0
set untimed 0
foreach instance [get_cells -filter "ref_name == ruo_bank || ref_name == ruo_apply" *] {
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set clock_pin [get_pins $name/clk]
  lassign [clock_arrival $clock_pin $clock] early late
  foreach pin [get_pins -of_objects $instance] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set kind [expr {$direction eq "input" ? "arrival_$side" : "required_$side"}]
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value -
      incr untimed
    }
    puts $out [join [list $name $master $port $direction $clock $early $late $kind $value] \t]
    incr pins
  }
}
close $out
puts "$pins partition pins at the $corner corner on $clock, $untimed untimed"
exit 0
