# ----------------------------------------------------------------------------
# def_to_verilog.tcl
# Verilog netlist of a level from its DEF
# ----------------------------------------------------------------------------

foreach name {NETLIST_LEF NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
}

set lef_files $::env(NETLIST_LEF)
read_lef -tech [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] { read_lef -library $lef }
read_def $::env(NETLIST_DEF)

# Fill, tap and decap cells carry no signal.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
