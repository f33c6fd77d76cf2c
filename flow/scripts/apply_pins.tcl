# ----------------------------------------------------------------------------
# apply_pins.tcl
# Apply engine pin sides
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$height / 2}]

set lane0_drain  {}
set lane1_drain  {}
set lane0_egress {}
set lane1_egress {}
set control      {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    drn0_* -
    drn1_*  { lappend lane0_drain  $name }
    drn2_* -
    drn3_*  { lappend lane1_drain  $name }
    mem0_*  { lappend lane0_egress $name }
    mem1_*  { lappend lane1_egress $name }
    default { lappend control      $name }
  }
}

# Banks west and egress east, lane 0 in the north half and lane 1 in the
# south half. Descriptor writes, status, clock, reset and test come from the
# top's control strip in the north.
set_io_pin_constraint -pin_names $lane0_drain  -region left:$middle-$height
set_io_pin_constraint -pin_names $lane1_drain  -region left:0-$middle
set_io_pin_constraint -pin_names $lane0_egress -region right:$middle-$height
set_io_pin_constraint -pin_names $lane1_egress -region right:0-$middle
set_io_pin_constraint -pin_names $control      -region top:0-$width
