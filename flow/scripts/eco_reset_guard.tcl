# ----------------------------------------------------------------------------
# eco_reset_guard.tcl
# Reset guard from spare cells on the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block   [ord::get_db_block]
set out_dir $::env(ECO_OUT)
set prefix  eco_reset
file mkdir $out_dir

source $::env(SCRIPTS)/eco_common.tcl
puts "ECO: [llength $used_before] spares taken by earlier ECOs"

# ============================================================================
# Registers of the change
# ============================================================================

set mbist_request u_regs.mbist_request\$_DFF_P_
set kdt_commit    u_regs.kdt_commit\$_DFF_P_
set bresp         [register_name u_axi_slave.s_axi_bresp\$_DFFE_PP_ 1]
set awready       u_axi_slave.s_axi_awready\$_DFF_P_
set drain_all     u_regs.ctrl_drain_all\$_DFFE_PP_
set idle_flop     u_idle_monitor.idle\$_DFFE_PP_
set aw_held       u_axi_slave.aw_held\$_DFF_P_
set w_held        u_axi_slave.w_held\$_DFF_P_
set data_bit      [register_name u_axi_slave.write_data\$_DFFE_PP_ 0]
set axi_reset     u_axi_reset.reset_out_n\$_SDFF_PP1_
set core_reset    {u_core_reset.reset_seen$_DFF_P_ u_core_reset.reset_hold_delayed$_DFF_P_}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend core_reset [register_name u_core_reset.stretch_count\$_DFFE_PP_ $bit]
}
set address_bits  {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address_bits $bit [register_name u_axi_slave.write_address\$_DFFE_PP_ $bit]
}

# Register states weighted towards the writes that the change decodes: a
# third of the vectors address MBIST_CTRL, a third a KDT_CONFIG(k), the
# rest any word. The core reset is pending in about half of them.
proc draw_states {values} {
  set words [dict create]
  foreach {bit name} $::address_bits { dict set words $bit 0 }
  for {set i 0} {$i < $::vectors} {incr i} {
    set pick [expr {rand()}]
    if {$pick < 0.33} {
      set address 0x020
    } elseif {$pick < 0.67} {
      set address [expr {0x108 + 16 * int(rand() * 16)}]
    } else {
      set address [expr {int(rand() * 4096) & 0xFFC}]
    }
    foreach {bit name} $::address_bits {
      if {($address >> $bit) & 1} { dict set words $bit [expr {[dict get $words $bit] | (1 << $i)}] }
    }
  }
  foreach {bit name} $::address_bits {
    set values [set_state $values $name [dict get $words $bit]]
  }
  foreach name $::core_reset {
    set values [set_state $values $name [random_word 0.12]]
  }
  set values [set_state $values $::aw_held [random_word 0.8]]
  set values [set_state $values $::w_held [random_word 0.8]]
  set values [set_state $values $::data_bit [random_word 0.7]]
  set values [set_state $values $::axi_reset [random_word 0.8]]
  set values [set_state $values $::idle_flop [random_word 0.7]]
  set values [set_state $values $::drain_all [random_word 0.7]]
  dict set values scan_mode [random_word 0.1]
  return $values
}

# The write decodes of the change and the pending flag, over the vectors.
proc decode {values} {
  set is_mbist $::all_ones
  set is_kdt_config $::all_ones
  foreach {bit name} $::address_bits {
    set word [state $values $name]
    if {(0x020 >> $bit) & 1} {
      set is_mbist [expr {$is_mbist & $word}]
    } else {
      set is_mbist [expr {$is_mbist & [inverse $word]}]
    }
    set kdt_bit -1
    if {$bit >= 8} { set kdt_bit [expr {(0x1 >> ($bit - 8)) & 1}] }
    if {$bit == 2 || $bit == 3} { set kdt_bit [expr {(0x2 >> ($bit - 2)) & 1}] }
    if {$kdt_bit == 1} { set is_kdt_config [expr {$is_kdt_config & $word}] }
    if {$kdt_bit == 0} { set is_kdt_config [expr {$is_kdt_config & [inverse $word]}] }
  }
  set write [expr {[state $values $::aw_held] & [state $values $::w_held]}]
  set held 0
  foreach name $::core_reset { set held [expr {$held | [state $values $name]}] }
  set pending [expr {$held & [inverse [dict get $values scan_mode]]}]
  set open [expr {[state $values $::idle_flop] & [state $values $::drain_all]}]
  return [list $write $is_mbist $is_kdt_config [state $values $::data_bit] \
               [state $values $::axi_reset] $pending $open]
}

# ============================================================================
# Change sites
# ============================================================================

set mbist_inst  [find_inst $mbist_request]
set kdt_inst    [find_inst $kdt_commit]
set bresp_inst  [find_inst $bresp]
set mbist_next  [pin_net $mbist_inst D]
set kdt_next    [pin_net $kdt_inst D]
set bresp_next  [pin_net $bresp_inst D]

# The AW ready is closed by the pending flag, so its cone holds the flag.
set cone    [fanin_cone [list $mbist_next $kdt_next $bresp_next [pin_net [find_inst $awready] D]]]
set values  [draw_states [dict create]]
set values  [simulate $cone $values]
lassign [decode $values] write is_mbist is_kdt_config data_bit reset_released pending open
puts "ECO: [llength $cone] cells in the cones of the changed registers"

proc one_root {values word what} {
  set roots [nets_equal $values $word]
  if {[llength $roots] != 1} {
    error "ECO: [llength $roots] nets carry $what, expected one"
  }
  return [$::block findNet [lindex $roots 0]]
}

# R: the complement of the pending flag, where the synchronizer makes it.
set pending_n [one_root $values [inverse $pending] "the complement of the core reset pending flag"]
puts "ECO: pending flag complement [$pending_n getName] from [[driver_inst $pending_n] getName]"

# W: the MBIST start write, as the next state of mbist_request before the
# change, and the KDT_CONFIG write before the release 1.4 guard.
set start_write [expr {$reset_released & $write & $is_mbist & $data_bit}]
if {[net_value $values $mbist_next] != $start_write} {
  error "ECO: the next state of $mbist_request is not the MBIST start write"
}
set kdt_write [one_root $values [expr {$write & $is_kdt_config}] "the KDT_CONFIG write"]

# The release 1.4 term that refuses a KDT_CONFIG write, driven by one of
# its spares.
set kdt_refused [one_root $values [expr {$write & $is_kdt_config & ~$open & $::all_ones}] "the refused KDT_CONFIG write"]
set driver [driver_inst $kdt_refused]
if {[lsearch -exact $used_before [$driver getName]] < 0} {
  error "ECO: [$kdt_refused getName] is driven by [$driver getName], not by a spare of the earlier ECO"
}
puts "ECO: [$kdt_refused getName] from [$driver getName] at ([um [lindex [centre $driver] 0]], [um [lindex [centre $driver] 1]])"

# Next states before the change, for the check at the end.
set targets [list $mbist_next $kdt_next $bresp_next]
set before [dict create]
foreach net $targets { dict set before [$net getName] [net_value $values $net] }

# ============================================================================
# Edits
# ============================================================================

# The start write reaches the response late, since its decode runs east
# through the AXI reset's AND and back. The response gates therefore take
# their spares in the group nearest the decode, and the OR2 that joins
# release 1.4's refused term takes the one beside that term's driver.
set write_point   [point_of $kdt_write]
set refused_loads {}
foreach iterm [$kdt_refused getITerms] {
  if {[$iterm isInputSignal]} { lappend refused_loads $iterm }
}
set refused_point [centre [[lindex $refused_loads 0] getInst]]
set refused_or    [take_spare or2 $refused_point]
set write_or      [take_spare or2 $write_point]
set pending_inv   [take_spare inv $write_point]
set refused_and   [take_spare and2 $write_point]

# The copy of the start write nearest its gate, early in its buffer chain.
set start_copy ""
foreach name [nets_equal $values $start_write 1] {
  set net [$block findNet $name]
  set far [distance [point_of $net] [centre $write_or]]
  if {$start_copy eq "" || $far < $best} {
    set start_copy $net
    set best $far
  }
}
puts "ECO: start write [$start_copy getName], [um $best] um from [$write_or getName]"

# R and W: a core write is refused while the core reset is pending. The
# commit and the start need no gate, because the reset clears the flops
# that carry them into the core domain.
set live         [tap $pending_n [list [centre $pending_inv]] pending_n]
set start_tap    [tap $start_copy [list [centre $write_or]] start_write]
set kdt_tap      [tap $kdt_write [list [centre $write_or]] kdt_write]
set core_write   [wire_spare $write_or [list $kdt_tap $start_tap] core_write]
set pending_net  [wire_spare $pending_inv [list $live] pending]
set core_refused [wire_spare $refused_and [list $core_write $pending_net] core_refused]
set refused_any  [wire_spare $refused_or [list $kdt_refused $core_refused] refused_any]
foreach iterm $refused_loads { move_pin $iterm $refused_any }

foreach name $used_spares { [find_inst $name] setDoNotTouch 1 }
dict for {name net} $tie_nets { $net setDoNotTouch 1 }

# ============================================================================
# Check of the edited logic
# ============================================================================

# The same register states again, through the edited cones. The response
# must follow the specification, the commit and the start must be as
# before, and no other register may be reached from a changed pin.
set sources [dict create]
dict for {name value} $values {
  set driver [driver_inst [$block findNet $name]]
  if {[is_source $driver]} { dict set sources $name $value }
}
set after_nets [list [pin_net $mbist_inst D] [pin_net $kdt_inst D] [pin_net $bresp_inst D]]
set after [simulate [fanin_cone $after_nets] $sources]

expect "$mbist_request next state" [net_value $after [pin_net $mbist_inst D]] \
  [dict get $before [$mbist_next getName]]
expect "$kdt_commit next state" [net_value $after [pin_net $kdt_inst D]] \
  [dict get $before [$kdt_next getName]]
set core_word [expr {$reset_released & $pending & (($write & $is_kdt_config) | $start_write)}]
expect "s_axi_bresp\[1\] next state" [net_value $after [pin_net $bresp_inst D]] \
  [expr {[dict get $before [$bresp_next getName]] | $core_word}]

set allowed [list $bresp]
dict for {name net} $changed_nets {
  if {![string match "${prefix}_*" $name]} { continue }
  foreach endpoint [fanout_registers $net] {
    lassign [split $endpoint /] register pin
    if {[lsearch -exact $allowed $register] < 0 && $pin ne "SI"} {
      puts "ECO: check failed: changed net $name reaches $endpoint"
      incr failures
    }
  }
}
if {$failures > 0} {
  error "ECO: $failures checks of the edited logic failed"
}
puts "ECO: edited logic checked on $vectors register states"

# ============================================================================
# Lists and routing
# ============================================================================

write_lists
route_changed_nets
