# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------------

proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  puts "0 passed, 1 failed"
  exit 1
}

# One session times one mode at one corner, with every file named in the
# environment. A setting or file that is missing ends it as a failure.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_to_run "$name is not set"
  }
  return [string trim $::env($name)]
}

set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set top        [setting FLAT_TOP]
set path_count 5
if {[info exists ::env(FLAT_PATHS)]} { set path_count $::env(FLAT_PATHS) }

foreach name {FLAT_LIBERTY FLAT_LEF FLAT_NETLISTS FLAT_TOP_SPEF FLAT_SDC} {
  foreach file [setting $name] {
    if {![file readable $file]} { fail_to_run "$name: $file is missing" }
  }
}

# ============================================================================
# Design
# ============================================================================

if {[catch {
  foreach lib [setting FLAT_LIBERTY] { read_liberty $lib }
  set lef_files [setting FLAT_LEF]
  read_lef -tech [lindex $lef_files 0]
  foreach lef [lrange $lef_files 1 end] { read_lef -library $lef }
  foreach netlist [setting FLAT_NETLISTS] { read_verilog $netlist }
  link_design -hier $top
} message]} {
  fail_to_run "design: $message"
}

# ============================================================================
# Parasitics
# ============================================================================

# Each partition copy takes its own level's SPEF under its instance path.
set blocks [setting FLAT_BLOCK_SPEF]
if {[llength $blocks] % 2 != 0} { fail_to_run "FLAT_BLOCK_SPEF wants instance and file pairs" }
if {[catch {
  read_spef [setting FLAT_TOP_SPEF]
  foreach {instance spef} $blocks {
    if {[get_cells -quiet $instance] eq ""} { error "no instance $instance" }
    if {![file readable $spef]} { error "$spef is missing" }
    read_spef -path $instance $spef
  }
} message]} {
  fail_to_run "parasitics: $message"
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
if {[catch { read_sdc [setting FLAT_SDC] } message]} {
  fail_to_run "constraints: $message"
}
if {[llength [all_clocks]] == 0} { fail_to_run "the constraints define no clock" }
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

puts "flat timing of $top, mode $mode, corner $corner"
set passed 0
set failed 0

# A copy whose SPEF was not read would be timed without wires. A driver
# whose net has no load, or that has no net at all (an unused adder carry or
# a spare tie cell), has no wire to extract, so it is counted apart and not
# failed. A partly
# annotated driver always fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_to_run "no parasitic annotation report"
}
set unloaded 0
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq "" || $section eq ""} { continue }
  if {$section eq "partial"} {
    lappend unannotated "$name (partly)"
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set driver [get_pins -quiet $pattern]
  if {$driver eq ""} { set driver [get_ports -quiet $pattern] }
  set net [get_nets -quiet -of_objects $driver]
  set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$driver ne "" && ($net eq "" || $terminals <= 1)} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + $unloaded != $reported + $partial} {
  fail_to_run "read [expr {[llength $unannotated] + $unloaded}] of [expr {$reported + $partial}] unannotated drivers"
}
puts "unannotated drivers: $reported, of which $unloaded drive no load, and $partial partly annotated"
if {[llength $unannotated] > 0} {
  puts "FAIL parasitics $mode $corner: [llength $unannotated] loaded drivers without full parasitics"
  foreach name [lrange $unannotated 0 19] { puts "  $name" }
  incr failed
} else {
  puts "PASS parasitics $mode $corner: every loaded driver annotated"
  incr passed
}

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

foreach {check direction} {setup max hold min} {
  set slack [sta::worst_slack_cmd $direction]
  set worst [lindex [find_timing_paths -path_delay $direction -group_path_count 1 -sort_by_slack] 0]
  if {$slack > 1e29 || $worst eq ""} {
    puts "FAIL $check $mode $corner: no constrained path"
    incr failed
    continue
  }
  set slack_ps [format %.1f [expr {$slack * 1e12}]]
  set route "from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  if {$slack < 0} {
    puts "FAIL $check $mode $corner worst slack $slack_ps ps $route"
    incr failed
  } else {
    puts "PASS $check $mode $corner worst slack $slack_ps ps $route"
    incr passed
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
