# ----------------------------------------------------------------------------
# top_clock.tcl
# Top registers clocked at the partitions' mean insertion
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Tree walk
# ============================================================================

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

# ============================================================================
# Delay buffers
# ============================================================================

# The tree builder balances the top's registers against the earliest
# internal clock of the partitions (min_clock_tree_path in their views),
# some 40 ps before the middle of their range at the slow corner. One
# buffer ahead of every branch that reaches no partition clocks the top's
# registers about 25 ps later, to within 20 ps of that middle.
set root [[$block findBTerm clk] getNet]
set branches [register_branches $root]
if {[llength $branches] == 0} {
  utl::error FLW 40 "no register branch found beside the partitions"
}
foreach pin $branches {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins $pin] \
    -buffer_name clkdelay -net_name clkdelay
}
utl::info FLW 41 "register clock delayed on [llength $branches] branches: $branches"

source $::env(SCRIPTS)/post_cts.tcl
