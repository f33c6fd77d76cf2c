# ----------------------------------------------------------------------------
# top_clock.tcl
# Top registers and partitions clocked at one mean arrival
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# The port budgets count from the mean clock arrival at the registers, and a
# partition's registers sit behind its own tree. Each partition is therefore
# judged by the arrival at its clock pin plus the middle of its internal tree
# (min_clock_tree_path and max_clock_tree_path in its slow view), the top's
# registers by their own mean, and the early ones are clocked later with
# delay buffers until all lie within a buffer's delay of the latest.
set delay_cell BUFx12_ASAP7_75t_R
set step_ps    40.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Arrivals
# ============================================================================

proc internal_middle {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {min_clock_tree_path;.*?values\s*\(\s*"([0-9.]+)[,"]} $text -> early] ||
        ![regexp {max_clock_tree_path;.*?values\s*\(\s*"([0-9.]+)[,"]} $text -> late]} {
      utl::error FLW 42 "no internal clock tree path in $file"
    }
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 43 "no slow view of $master"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 44 "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

proc clock_groups {block} {
  set groups {}
  set total 0.0
  set pins [register_clock_pins]
  foreach pin $pins { set total [expr {$total + [arrival $pin]}] }
  dict set groups registers [expr {$total / [llength $pins]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni {ruo_bank ruo_apply}} continue
    set pin [get_pins [$inst getName]/clk]
    dict set groups [$inst getName] [expr {[arrival $pin] + [internal_middle [[$inst getMaster] getName]]}]
  }
  return $groups
}

# ============================================================================
# Delay buffers
# ============================================================================

# The top's registers hang below the branches of the root tree that reach
# no partition, so their delay goes ahead of those branches.
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc is_tree_cell {inst} {
  expr {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}
}

proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {[is_tree_cell $inst] && [tree_output $inst] ne "NULL" && [reaches_partition [tree_output $inst]]} {
      return 1
    }
  }
  return 0
}

proc register_branches {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_tree_cell $inst] && [reaches_partition [tree_output $inst]]} {
      lappend pins {*}[register_branches [tree_output $inst]]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc arrival_text {groups} {
  set text {}
  dict for {group value} $groups { lappend text "$group [format %.0f $value]" }
  return [join $text ", "]
}

set root [[$block findBTerm clk] getNet]
set groups [clock_groups $block]
utl::info FLW 45 "mean clock arrival before balancing, ps: [arrival_text $groups]"

foreach round {1 2 3} {
  set latest [tcl::mathfunc::max {*}[dict values $groups]]
  set moved 0
  dict for {group value} $groups {
    if {$latest - $value < $step_ps} continue
    if {$group eq "registers"} {
      set pins [register_branches $root]
    } else {
      set pins [list $group/clk]
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -buffer_name clkdelay -net_name clkdelay
    }
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
  set groups [clock_groups $block]
  utl::info FLW 46 "mean clock arrival after round $round, ps: [arrival_text $groups]"
}

source $::env(SCRIPTS)/post_cts.tcl
