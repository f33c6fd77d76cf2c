# ----------------------------------------------------------------------------
# bank_pin_access.tcl
# Keep M5 vias off the SRAM pin edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set m5    [[[ord::get_db] getTech] findLayer M5]

# A via dropped from M5 onto an SRAM pin puts its M4 pad inside the block,
# next to the ends of the block's own M4 supply stripes, and the router then
# leaves spacing faults it cannot clear. M5 is kept off a strip along each
# pin edge, so every pin is reached along its own M4 track from the channel.
set inside  [ord::microns_to_dbu 0.4]
set outside [ord::microns_to_dbu 0.1]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]

  # The pins lie on the west side of an unflipped SRAM.
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $inside}]
    set x1 [expr {[$box xMax] + $outside}]
  } else {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $inside}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}
