# ----------------------------------------------------------------------------
# eco_config_guard.tcl
# Configuration guard from spare cells on the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block   [ord::get_db_block]
set out_dir $::env(ECO_OUT)
set prefix  eco_guard
file mkdir $out_dir

source $::env(SCRIPTS)/eco_common.tcl

# ============================================================================
# Registers of the change
# ============================================================================

set rx_ready      u_ingress.rx_ready\$_DFF_P_
set drain_all     u_regs.ctrl_drain_all\$_DFFE_PP_
set idle_flop     u_idle_monitor.idle\$_DFFE_PP_
set kdt_commit    u_regs.kdt_commit\$_DFF_P_
set bresp         [register_name u_axi_slave.s_axi_bresp\$_DFFE_PP_ 1]
set aw_held       u_axi_slave.aw_held\$_DFF_P_
set w_held        u_axi_slave.w_held\$_DFF_P_
set low_byte      u_axi_slave.write_low_byte\$_DFFE_PP_
set axi_reset     u_axi_reset.reset_out_n\$_SDFF_PP1_
set range_shift   {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend range_shift [register_name u_regs.range_shift\$_DFFE_PP_ $bit]
}
set address_bits  {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address_bits $bit [register_name u_axi_slave.write_address\$_DFFE_PP_ $bit]
}

# Register states weighted towards the writes that the change decodes: a
# third of the vectors address RANGE_SHIFT, a third a KDT_CONFIG(k), the
# rest any word.
proc draw_states {values} {
  set words [dict create]
  foreach {bit name} $::address_bits { dict set words $bit 0 }
  for {set i 0} {$i < $::vectors} {incr i} {
    set pick [expr {rand()}]
    if {$pick < 0.33} {
      set address 0x008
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
  set values [set_state $values $::aw_held [random_word 0.8]]
  set values [set_state $values $::w_held [random_word 0.8]]
  set values [set_state $values $::low_byte [random_word 0.7]]
  set values [set_state $values $::axi_reset [random_word 0.8]]
  return $values
}

proc address_word {values} {
  set words {}
  foreach {bit name} $::address_bits { dict set words $bit [state $values $name] }
  return $words
}

# The write decodes of the change, over the vectors.
proc decode {values} {
  set address [address_word $values]
  set is_range_shift $::all_ones
  set is_kdt_config $::all_ones
  foreach {bit name} $::address_bits {
    set word [dict get $address $bit]
    if {(0x008 >> $bit) & 1} {
      set is_range_shift [expr {$is_range_shift & $word}]
    } else {
      set is_range_shift [expr {$is_range_shift & [inverse $word]}]
    }
    set kdt_bit -1
    if {$bit >= 8} { set kdt_bit [expr {(0x1 >> ($bit - 8)) & 1}] }
    if {$bit == 2 || $bit == 3} { set kdt_bit [expr {(0x2 >> ($bit - 2)) & 1}] }
    if {$kdt_bit == 1} { set is_kdt_config [expr {$is_kdt_config & $word}] }
    if {$kdt_bit == 0} { set is_kdt_config [expr {$is_kdt_config & [inverse $word]}] }
  }
  set write [expr {[state $values $::aw_held] & [state $values $::w_held]}]
  return [list $write [state $values $::low_byte] $is_range_shift $is_kdt_config \
               [state $values $::axi_reset]]
}

# ============================================================================
# Change sites
# ============================================================================

set rx_inst        [find_inst $rx_ready]
set bresp_inst     [find_inst $bresp]
set idle_n         [register_qn $idle_flop]
set drain_n        [register_qn $drain_all]
set rx_next        [pin_net $rx_inst D]
set bresp_next     [pin_net $bresp_inst D]
set range_nets     {}
foreach name $range_shift { lappend range_nets [pin_net [find_inst $name] D] }
set kdt_next       [pin_net [find_inst $kdt_commit] D]

set targets [concat [list $rx_next $bresp_next $kdt_next] $range_nets]
set cone    [fanin_cone $targets]
set values  [draw_states [dict create]]
set values  [set_state $values $idle_flop [random_word]]
set values  [set_state $values $drain_all [random_word]]
set values  [simulate $cone $values]
lassign [decode $values] write low is_range_shift is_kdt_config reset_released
puts "ECO: [llength $cone] cells in the cones of the changed registers"

# S2: the load enable of RANGE_SHIFT is an AND of the write with byte 0 and
# the decode, ORed with the AXI reset. Its AND inputs are found by value.
set range_write [expr {$write & $low & $is_range_shift}]
set axi_in_reset [inverse $reset_released]
set load_roots [nets_equal $values [expr {$range_write | $axi_in_reset}]]
if {[llength $load_roots] != 1} {
  error "ECO: [llength $load_roots] nets carry the RANGE_SHIFT load enable, expected one"
}
set load_net [$block findNet [lindex $load_roots 0]]
set load_cell [driver_inst $load_net]
set load_pins [dict create]
foreach iterm [input_iterms $load_cell] {
  dict set load_pins [[$iterm getMTerm] getName] $iterm
}
if {![string match AO21* [[$load_cell getMaster] getName]]} {
  error "ECO: the RANGE_SHIFT load enable comes from [[$load_cell getMaster] getName], not an AO21"
}
set enable_pin [dict get $load_pins A1]
set decode_pin [dict get $load_pins A2]
set enable_value [net_value $values [$enable_pin getNet]]
set decode_value [net_value $values [$decode_pin getNet]]
if {($enable_value & $decode_value) != ($range_write & ~$axi_in_reset & $::all_ones)
    && ($enable_value & $decode_value) != $range_write} {
  error "ECO: the AND inputs of [$load_cell getName] are not the RANGE_SHIFT write"
}
puts "ECO: RANGE_SHIFT load [$load_cell getName] at ([um [lindex [centre $load_cell] 0]], [um [lindex [centre $load_cell] 1]])"

# S3: the KDT_CONFIG write, taken where the decode first makes it, feeds the
# commit flop and the descriptor field loads.
set kdt_write [expr {$write & $is_kdt_config}]
set kdt_roots [nets_equal $values $kdt_write]
if {[llength $kdt_roots] != 1} {
  error "ECO: [llength $kdt_roots] nets carry the KDT_CONFIG write, expected one"
}
set kdt_net  [$block findNet [lindex $kdt_roots 0]]
set kdt_cell [driver_inst $kdt_net]
foreach endpoint [fanout_registers $kdt_net] {
  if {![regexp {^u_regs\.kdt_(commit|commit_index|reduction|size_log2|opcode)} $endpoint]} {
    error "ECO: the KDT_CONFIG write also reaches $endpoint"
  }
}
puts "ECO: KDT_CONFIG write [$kdt_net getName] from [$kdt_cell getName] at ([um [lindex [centre $kdt_cell] 0]], [um [lindex [centre $kdt_cell] 1]])"

# S4: the synchronized AXI reset nearest the response flop.
set reset_net ""
set best 0
foreach name [nets_equal $values $reset_released 1] {
  set net [$block findNet $name]
  set driver [driver_inst $net]
  if {$driver eq "NULL"} { continue }
  set far [distance [centre $driver] [centre $bresp_inst]]
  if {$reset_net eq "" || $far < $best} {
    set reset_net $net
    set best $far
  }
}
if {$reset_net eq ""} {
  error "ECO: no net carries the synchronized AXI reset"
}
puts "ECO: AXI reset released on [$reset_net getName], [um $best] um from the response flop"

# Next states before the change, for the check at the end.
set before [dict create]
foreach net $targets { dict set before [$net getName] [net_value $values $net] }
set kdt_registers [fanout_registers $kdt_net]
set kdt_nets {}
foreach endpoint $kdt_registers {
  lassign [split $endpoint /] name pin
  if {$pin eq "D"} { lappend kdt_nets [pin_net [find_inst $name] D] }
}
set values [simulate [fanin_cone $kdt_nets] $values]
foreach endpoint $kdt_registers {
  lassign [split $endpoint /] name pin
  if {$pin ne "D"} { continue }
  dict set before $endpoint [net_value $values [pin_net [find_inst $name] D]]
}

# ============================================================================
# Edits
# ============================================================================

# S1: the ingress closes while drain_all is 1. The drain_all QN also feeds
# the guard beside the idle flop.
set rx_point  [centre $rx_inst]
set idle_point [centre [find_inst $idle_flop]]
set drain_tap [tap $drain_n [list $rx_point $idle_point] drain_all_n]
set drain_far [repeat $drain_tap [point_of $drain_tap] [list $rx_point] drain_all_n_far]
set rx_gated  [gate and2 $rx_point [list $rx_next $drain_far] rx_ready_next]
move_pin [$rx_inst findITerm D] $rx_gated

# The guard is open while STATUS.idle and drain_all are both 1. Both flops
# give only QN, so one NOR2 beside the idle flop makes it.
set open [gate nor2 $idle_point [list $idle_n $drain_tap] open]

# S2: the load waits for the guard, and a write that it stops is refused.
set load_point   [centre $load_cell]
set decode_net   [$decode_pin getNet]
set enable_net   [$enable_pin getNet]
set decode_open  [gate and2 $load_point [list $decode_net $open] range_decode_open]
move_pin $decode_pin $decode_open
set range_write_n [gate nand2 $load_point [list $enable_net $decode_net] range_write_n]
set range_refused [gate nor2 $load_point [list $range_write_n $open] range_refused]

# S3: the commit and the field loads wait for the guard, and a write that
# they miss is refused. The guard runs there through a buffer.
set kdt_point  [centre $kdt_cell]
set open_far   [repeat $open [point_of $open] [list $kdt_point] open_kdt]
set kdt_loads  {}
foreach iterm [$kdt_net getITerms] {
  if {[$iterm isInputSignal]} { lappend kdt_loads $iterm }
}
set kdt_open    [gate and2 $kdt_point [list $kdt_net $open_far] kdt_write_open]
foreach iterm $kdt_loads { move_pin $iterm $kdt_open }
set kdt_write_n [gate inv $kdt_point [list $kdt_net] kdt_write_n]
set kdt_refused [gate nor2 $kdt_point [list $kdt_write_n $open_far] kdt_refused]

# S4: a refused write answers SLVERR, outside an AXI reset.
set bresp_point [centre $bresp_inst]
set range_far   [repeat $range_refused [point_of $range_refused] [list $bresp_point] range_refused_far]
set kdt_far     [repeat $kdt_refused [point_of $kdt_refused] [list $bresp_point] kdt_refused_far]
set refused     [gate or2 $bresp_point [list $range_far $kdt_far] refused]
set refused_live [gate and2 $bresp_point [list $refused $reset_net] refused_live]
set bresp_gated [gate or2 $bresp_point [list $bresp_next $refused_live] bresp_next]
move_pin [$bresp_inst findITerm D] $bresp_gated

foreach name $used_spares { [find_inst $name] setDoNotTouch 1 }
dict for {name net} $tie_nets { $net setDoNotTouch 1 }

# ============================================================================
# Check of the edited logic
# ============================================================================

# The same register states again, through the edited cones. Every changed
# next state must follow the specification, and no other register may be
# reached from a changed pin.
set sources [dict create]
dict for {name value} $values {
  set driver [driver_inst [$block findNet $name]]
  if {[is_source $driver]} { dict set sources $name $value }
}
set kdt_after {}
foreach endpoint $kdt_registers {
  lassign [split $endpoint /] name pin
  if {$pin eq "D"} { lappend kdt_after [pin_net [find_inst $name] D] }
}
set after [simulate [fanin_cone [concat [list [pin_net $rx_inst D] [pin_net $bresp_inst D]] $kdt_after \
                                        [lmap name $range_shift { pin_net [find_inst $name] D }]]] $sources]

set drain_state [state $values $drain_all]
set open_state  [expr {[state $values $idle_flop] & $drain_state}]
expect "rx_ready next state" [net_value $after [pin_net $rx_inst D]] \
  [expr {[dict get $before [$rx_next getName]] & ~$drain_state & $all_ones}]

foreach name $range_shift net $range_nets {
  set old [dict get $before [$net getName]]
  set kept [expr {[state $values $name] & ~$axi_in_reset & $all_ones}]
  expect "$name next state" [net_value $after [pin_net [find_inst $name] D]] \
    [expr {($open_state & $old) | (~$open_state & $kept & $all_ones)}]
}

foreach endpoint $kdt_registers {
  lassign [split $endpoint /] name pin
  if {$pin ne "D"} { continue }
  set old [dict get $before $endpoint]
  set now [net_value $after [pin_net [find_inst $name] D]]
  if {$name eq $kdt_commit} {
    expect "$name next state" $now [expr {$old & $open_state}]
  } else {
    expect "$name next state" $now [expr {($open_state & $old) | (~$open_state & [state $values $name] & $all_ones)}]
  }
}

set refused_word [expr {$reset_released & $write & (($low & $is_range_shift) | $is_kdt_config) & ~$open_state & $all_ones}]
expect "s_axi_bresp\[1\] next state" [net_value $after [pin_net $bresp_inst D]] \
  [expr {[dict get $before [$bresp_next getName]] | $refused_word}]

set allowed [list $rx_ready $bresp $kdt_commit {*}$range_shift]
foreach endpoint $kdt_registers { lappend allowed [lindex [split $endpoint /] 0] }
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
