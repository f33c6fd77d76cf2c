# ----------------------------------------------------------------------------
# bank_pins.tcl
# Bank pin sides
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

# Side pins stay below the SRAM row, where the logic is.
set logic_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_top [expr {min($logic_top, [[$inst getBBox] yMin])}]
  }
}
set logic_top [ord::dbu_to_microns $logic_top]
set die_width [ord::dbu_to_microns [$die xMax]]

set enqueue {}
set drain   {}
set channel {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    enq_credit* -
    enq_*       { lappend enqueue $name }
    drn_*       { lappend drain   $name }
    default     { lappend channel $name }
  }
}

# ingress west, drain east, the rest on the centre channel side (south)
set_io_pin_constraint -pin_names $enqueue -region left:0-$logic_top
set_io_pin_constraint -pin_names $drain   -region right:0-$logic_top
set_io_pin_constraint -pin_names $channel -region bottom:0-$die_width
