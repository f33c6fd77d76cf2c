# ----------------------------------------------------------------------------
# bank_macros.tcl
# Bank SRAM row along the north edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
}
set names [lsort -dictionary $names]
if {[llength $names] != 8} {
  utl::error FLW 20 "expected 8 SRAMs in the bank, found [llength $names]"
}

# ============================================================================
# Row geometry
# ============================================================================

# The bank is drawn for the north row of the top, so its SRAMs stand along
# the north edge, away from the centre channel. They go in four facing
# pairs: the west one of each pair is flipped (FN) so that both pin edges
# face one common channel. The pairs stand back to back and flush with the
# core's west and east edges, so the core width sets the channel (10.8 um).
# Each short channel row still gets a tap cell at both ends, and the channel
# holds some of the hold buffers next to the pins.
set first   [$block findInst [lindex $names 0]]
set width   [[$first getMaster] getWidth]
set height  [[$first getMaster] getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel [expr {($core_width - 8 * $width) / 4}]
set site    [ord::microns_to_dbu 0.054]
set row     [ord::microns_to_dbu 0.270]
set channel [expr {$channel / $site * $site}]

# place_macro moves each SRAM onto the M4 tracks, so that its pins can be
# reached, and may round up by part of a track. One row of margin keeps the
# row inside the core.
set y [expr {[$core yMax] - $height - $row}]
set y [expr {$y - ($y - [$core yMin]) % $row}]

# ============================================================================
# Placement
# ============================================================================

foreach name $names position {0 1 2 3 4 5 6 7} {
  set inst [$block findInst $name]
  set pair [expr {$position / 2}]
  set pair_x [expr {[$core xMin] + $pair * (2 * $width + $channel)}]
  if {$position % 2 == 0} {
    set x $pair_x
    set orient MY
  } else {
    set x [expr {$pair_x + $width + $channel}]
    set orient R0
  }
  place_macro -macro_name $name -orientation $orient \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 21 "$name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient"
}
