# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every plain flop by its scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable net
# ============================================================================

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

# ============================================================================
# Swap
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold voltage. The twin has only QN
# as well, so the register keeps its polarity and the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 1 "no scan twin for $master_name"
  }

  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# ============================================================================
# Scan inputs
# ============================================================================

# Each SI is tied to its own QN until the chains are stitched, so no input
# floats in the floorplan checks.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input  [$inst findITerm SI]
  set data_output [[$inst findITerm QN] getNet]
  if {[$scan_input getNet] eq "NULL" && $data_output ne "NULL"} {
    $scan_input connect $data_output
  }
}

utl::info FLW 2 "scan swap: $swapped flops replaced"
