# ----------------------------------------------------------------------------
# budget_pad.tcl
# Delay buffers where the top gives a partition too little
# ----------------------------------------------------------------------------

# Each partition was closed against the earliest delays of its own
# constraints (port_budget lines). The top's hold repair sees only the
# partition's timing view, which asks less, so a pin can meet hold and still
# give the partition less than it was closed for. Such a pin gets delay
# buffers until its budget holds, counted as the budget check counts it at
# the fast corner: from the late (inputs) or early (outputs) clock at the
# instance's clk pin, with the middle of the partition's internal tree in its
# fast view in place of its reference register. The middle lies later than
# the reference's early arrival and earlier than its late one, so the count
# errs on the padded side.
set pad_cell    BUFx2_ASAP7_75t_R
set pad_margin  1.0
set pad_rounds  6

proc closure_minima {file} {
  set minima {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^port_budget\s+(input|output)\s+(\S+)\s+\S+\s+(-?[0-9.]+)\s*$} $line -> direction ports min]} {
      lappend minima [list $direction $ports $min]
    }
  }
  close $handle
  if {$minima eq ""} {
    utl::error FLW 50 "no port_budget line in $file"
  }
  return $minima
}

proc hold_uncertainty {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -hold\s+([0-9.]+)} $text -> value]} {
    utl::error FLW 51 "no hold uncertainty in $file"
  }
  return $value
}

proc internal_middle_fast {master} {
  foreach file $::env(FAST_LIB_FILES) {
    if {[file tail $file] ne "${master}_fast.lib"} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {min_clock_tree_path;.*?values\s*\(\s*"([0-9.]+)[,"]} $text -> early] ||
        ![regexp {max_clock_tree_path;.*?values\s*\(\s*"([0-9.]+)[,"]} $text -> late]} {
      utl::error FLW 52 "no internal clock tree path in $file"
    }
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 53 "no fast view of $master"
}

# Early and late of the rising and falling arrivals at the fast corner, or
# the earliest and latest required times, on the clock's rising edge.
proc fast_times {command pin} {
  with_output_to_variable report [list $command -scene fast -digits 3 $pin]
  set times {}
  foreach line [split $report "\n"] {
    if {![string match "(* ^)*" $line]} continue
    foreach {-> early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $line] {
      lappend times [list $early $late]
    }
  }
  return $times
}

proc budget_deficits {} {
  set deficits {}
  foreach inst [get_cells -filter "ref_name == ruo_bank || ref_name == ruo_apply" *] {
    set name   [get_full_name $inst]
    set master [get_property $inst ref_name]
    set sdc    $::env(PROJECT_DIR)/constraints/$master.sdc
    set middle [internal_middle_fast $master]
    set hold   [hold_uncertainty $sdc]
    set clock  [lindex [fast_times report_arrival [get_pins $name/clk]] 0]
    if {$clock eq ""} {
      utl::error FLW 54 "no clock arrival at $name/clk"
    }
    lassign $clock clock_early clock_late
    foreach entry [closure_minima $sdc] {
      lassign $entry direction ports min
      foreach pin [get_pins -quiet $name/$ports] {
        if {$direction eq "input"} {
          set times [fast_times report_arrival $pin]
          if {$times eq ""} continue
          set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
          set budget [expr {$earliest - $clock_late - $middle}]
        } else {
          set times [fast_times report_required $pin]
          if {$times eq ""} continue
          set required [tcl::mathfunc::max {*}[lmap time $times {lindex $time 0}]]
          set budget [expr {$middle + $hold - ($required - $clock_early)}]
        }
        if {$budget < $min + $::pad_margin} {
          lappend deficits [list $pin $direction [expr {$min - $budget}]]
        }
      }
    }
  }
  return $deficits
}

# ============================================================================
# Padding
# ============================================================================

# An input pin gets a buffer in front of it alone. An output pin gets one
# that drives every load of its net, so the whole net sees it later.
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set deficits [budget_deficits]
  puts "BUDGET: round $round, [llength $deficits] partition pins short of their minimum"
  if {$deficits eq ""} break
  foreach deficit $deficits {
    lassign $deficit pin direction short
    set net [get_nets -of_objects $pin]
    if {$direction eq "input"} {
      set loads $pin
    } else {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    insert_buffer -buffer_cell $pad_cell -load_pins $loads -buffer_name budget_pad -net_name budget_pad
  }
}
if {[llength [budget_deficits]] > 0} {
  utl::error FLW 55 "partition pins still short of their minimum after $pad_rounds rounds"
}
set padded [llength [get_cells -quiet budget_pad*]]
puts "BUDGET: $padded delay buffers"
