# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by placement
# ----------------------------------------------------------------------------

set block         [ord::get_db_block]
set max_chain_length 400

# ============================================================================
# Chain ports
# ============================================================================

# A chain of this level's own starts at a scan_in that drives nothing yet and
# ends at the scan_out of the same index. Ports that carry a partition's
# chains through the top are connected already and are left alone.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  lappend chains $index
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
  utl::error FLW 10 "no free scan_in ports"
}

# ============================================================================
# Scan flops
# ============================================================================

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose D comes from an input port, directly or through buffers and
# inverters, may be a synchronizer's first stage, so no chain ends on it.
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[flop_center $inst]]
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $max_chain_length} {
  utl::warn FLW 11 "$flop_count flops in $chain_count chains: $chain_length a chain, over $max_chain_length"
}

# ============================================================================
# Order
# ============================================================================

# Chains take vertical slices of equal count, west to east. Inside a slice
# the order snakes through bands of four rows (1.08 um).
set band [ord::microns_to_dbu 1.08]
set by_x [lsort -integer -index 1 $flops]

set ordered_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lrange $by_x [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set keyed {}
  foreach flop $slice {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $key]
  }
  # Tcl's lsort is stable, so the second sort keeps the order inside a band.
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order [lmap item $keyed { lindex $item 0 }]

  set last [expr {[llength $order] - 1}]
  for {set swap [expr {$last - 1}]} {$swap >= 0 && [samples_port [lindex $order $last]]} {incr swap -1} {
    if {![samples_port [lindex $order $swap]]} {
      set tail  [lindex $order $last]
      set other [lindex $order $swap]
      set order [lreplace $order $swap $swap $tail]
      set order [lreplace $order $last $last $other]
    }
  }
  lappend ordered_chains $order
}

# ============================================================================
# Stitch
# ============================================================================

foreach index $chains order $ordered_chains {
  if {[llength $order] == 0} continue

  set scan_in_term [$block findBTerm "scan_in\[$index\]"]
  set input_net [$scan_in_term getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in_term connect $input_net
  }

  set previous_net $input_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Its tie cell goes once the port is taken.
  set scan_out_term [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out_term getNet]
  $scan_out_term disconnect
  $scan_out_term connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
}

utl::info FLW 12 "scan stitch: $flop_count flops in $chain_count chains of at most $chain_length"
