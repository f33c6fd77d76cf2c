# ----------------------------------------------------------------------------
# write_netlist.tcl
# Logic netlist of a stage without the scan outputs
# ----------------------------------------------------------------------------

# The RTL ties every scan output low and the layout drives them from the
# chains, so the equivalence check compares the design without them.
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
