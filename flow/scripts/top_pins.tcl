# ----------------------------------------------------------------------------
# top_pins.tcl
# Top pin sides
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$height / 2}]

set ingress {}
set lane0   {}
set lane1   {}
set control {}
set test    {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    rx_*    { lappend ingress $name }
    mem0_*  { lappend lane0   $name }
    mem1_*  { lappend lane1   $name }
    scan_*  { lappend test    $name }
    default { lappend control $name }
  }
}

# Ingress west toward the packet engine, egress east toward the memory
# engine with lane 0 in the north half, and the register interface, clock,
# resets and test in the north. The register interface, clock and resets
# take the north edge of the west column and of the first bank column, next
# to the control logic in the west column. The scan ports spread over the
# rest of the north edge, above the partitions whose chains they feed.
set control_east [expr {$width * 0.25}]
set_io_pin_constraint -pin_names $ingress -region left:0-$height
set_io_pin_constraint -pin_names $lane0   -region right:$middle-$height
set_io_pin_constraint -pin_names $lane1   -region right:0-$middle
set_io_pin_constraint -pin_names $control -region top:0-$control_east
set_io_pin_constraint -pin_names $test    -region top:$control_east-$width
