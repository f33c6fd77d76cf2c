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

# ============================================================================
# Netlist queries
# ============================================================================

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name not found"
  }
  return $inst
}

proc register_name {base {bit ""}} {
  if {$bit eq ""} { return $base }
  regexp {^(.*)\$(_[A-Z0-9_]+_)$} $base -> stem suffix
  return "$stem\\\[$bit\\\]\$$suffix"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Every scan flop of the kit has only QN.
proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_inst {net} {
  set iterm [driver_iterm $net]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getInst]
}

proc input_iterms {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc is_source {inst} {
  if {$inst eq "NULL"} { return 1 }
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]}]
}

# The combinational cells behind the given nets, up to registers, macros and
# ports, each after its drivers.
proc fanin_cone {nets} {
  set order {}
  set seen [dict create]
  set stack {}
  foreach net $nets {
    set driver [driver_inst $net]
    if {![is_source $driver]} { lappend stack [list $driver 0] }
  }
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] inst expanded
    set stack [lrange $stack 0 end-1]
    set name [$inst getName]
    if {[dict exists $seen $name]} { continue }
    if {$expanded} {
      dict set seen $name 1
      lappend order $inst
      continue
    }
    lappend stack [list $inst 1]
    foreach pin [input_iterms $inst] {
      set driver [driver_inst [$pin getNet]]
      if {![is_source $driver] && ![dict exists $seen [$driver getName]]} {
        lappend stack [list $driver 0]
      }
    }
  }
  return $order
}

# Registers reached from a net through combinational cells.
proc fanout_registers {net} {
  set found [dict create]
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_source $inst]} {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} { continue }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [dict keys $found]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {dbu} {
  return [format %.1f [$::block dbuToMicrons $dbu]]
}

# ============================================================================
# Logic simulation
# ============================================================================

# Nets are found by their function: the cones are evaluated on register
# states drawn at random, one state per bit of a value, with the Boolean
# functions of the cells' Liberty views.
set vectors  512
set all_ones [expr {(1 << $vectors) - 1}]
expr {srand(11)}

proc random_word {{ones 0.5}} {
  set word 0
  for {set i 0} {$i < $::vectors} {incr i} {
    if {rand() < $ones} { set word [expr {$word | (1 << $i)}] }
  }
  return $word
}

set cell_functions [dict create]
proc cell_functions {master} {
  if {[dict exists $::cell_functions $master]} {
    return [dict get $::cell_functions $master]
  }
  set functions {}
  set lib_cell [lindex [get_lib_cells */$master] 0]
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $lib_pin direction] ne "output"} { continue }
    set function [get_property $lib_pin function]
    if {![regexp {^[A-Za-z0-9_()!*+^ ]+$} $function]} {
      error "ECO: cannot read the function '$function' of $master"
    }
    regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$pin(\1)} function
    regsub -all {\m1\M} $function {$::all_ones} function
    set function [string map {! ~ * & + |} $function]
    lappend functions [get_property $lib_pin name] "(${function}) & \$::all_ones"
  }
  dict set ::cell_functions $master $functions
  return $functions
}

# values: net name -> value, preset for the sources, which are otherwise
# drawn at random. Returns every net's value.
proc simulate {cone values} {
  foreach inst $cone {
    set outputs {}
    array unset pin
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        dict set outputs $name [$net getName]
      } elseif {[$iterm isInputSignal]} {
        if {![dict exists $values [$net getName]]} {
          dict set values [$net getName] [source_value $net]
        }
        set pin($name) [dict get $values [$net getName]]
      }
    }
    foreach {name function} [cell_functions [[$inst getMaster] getName]] {
      if {[dict exists $outputs $name]} {
        dict set values [dict get $outputs $name] [expr $function]
      }
    }
  }
  return $values
}

proc source_value {net} {
  set driver [driver_inst $net]
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} { return 0 }
    if {[string match TIEHI* $master]} { return $::all_ones }
  }
  return [random_word]
}

proc net_value {values net} {
  set name [$net getName]
  if {![dict exists $values $name]} {
    error "ECO: net $name was not simulated"
  }
  return [dict get $values $name]
}

proc inverse {word} {
  return [expr {~$word & $::all_ones}]
}

# A register's state is the complement of its QN net.
proc set_state {values name states} {
  dict set values [[register_qn $name] getName] [inverse $states]
  return $values
}

proc state {values name} {
  return [inverse [net_value $values [register_qn $name]]]
}

# Nets of a cone whose value equals the word, or only the first of each
# buffer chain among them.
proc nets_equal {values word {chains 0}} {
  set equal {}
  dict for {name value} $values {
    if {$value == $word} { lappend equal $name }
  }
  if {$chains} { return $equal }
  set roots {}
  foreach name $equal {
    set driver [driver_inst [$::block findNet $name]]
    set inner 0
    if {$driver ne "NULL" && ![is_source $driver]} {
      foreach pin [input_iterms $driver] {
        if {[lsearch -exact $equal [[$pin getNet] getName]] >= 0} { set inner 1 }
      }
    }
    if {!$inner} { lappend roots $name }
  }
  return $roots
}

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
# Spares
# ============================================================================

set used_spares {}
set tie_nets     [dict create]
set changed_nets [dict create]

proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

# The free spare of a function in the group nearest to a point.
proc take_spare {function point} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g(\\d+)_${function}_" $name]} { continue }
    if {[lsearch -exact $::used_spares $name] >= 0} { continue }
    set far [distance [centre $inst] $point]
    if {$best eq "" || $far < $best_distance} {
      set best $inst
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "ECO: no free $function spare left"
  }
  lappend ::used_spares [$best getName]

  # Spares and their ties are kept from every repair by do-not-touch, which
  # also stops these edits. The flag is set again after them.
  $best setDoNotTouch 0
  foreach iterm [input_iterms $best] {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    dict set ::tie_nets [$tie getName] $tie
    touch $tie
    $iterm disconnect
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block "${::prefix}_$name"]
  if {$net eq "NULL"} {
    error "ECO: net ${::prefix}_$name exists"
  }
  touch $net
  return $net
}

# A spare of the function, near the point, reading the nets in pin order,
# driving a new net.
proc gate {function point inputs name} {
  set inst [take_spare $function $point]
  set pins [lsort [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    [$iterm getMTerm] getName
  }]]
  if {[llength $pins] != [llength $inputs]} {
    error "ECO: [$inst getName] has pins $pins for [llength $inputs] inputs"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [new_net $name]
  [$inst getFirstOutput] connect $output
  puts "ECO: [$inst getName] at ([um [lindex [centre $inst] 0]], [um [lindex [centre $inst] 1]]) drives [$output getName]"
  return $output
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A net whose loads lie more than 60 um from its driver gets a spare buffer
# in the group that splits the run most evenly without a detour of more
# than a tenth.
set repeater_reach [$block micronsToDbu 60]
proc repeat {net from loads name} {
  set far 0
  foreach point $loads { set far [expr {max($far, [distance $from $point])}] }
  if {$far <= $::repeater_reach} { return $net }
  set target [lindex $loads 0]
  foreach point $loads {
    if {[distance $from $point] == $far} { set target $point }
  }
  set best ""
  set best_split 0
  foreach inst [$::block getInsts] {
    set name_ [$inst getName]
    if {![regexp {^spare_g(\d+)_buf_} $name_] || [lsearch -exact $::used_spares $name_] >= 0} { continue }
    set point [centre $inst]
    set first [distance $from $point]
    set second [distance $point $target]
    if {$first + $second > 1.1 * $far} { continue }
    set split [expr {max($first, $second)}]
    if {$best eq "" || $split < $best_split || ($split == $best_split && $first < [distance $from [centre $best]])} {
      set best $inst
      set best_split $split
    }
  }
  if {$best eq ""} {
    error "ECO: no free buffer on the way of $name"
  }
  return [gate buf [centre $best] [list $net] $name]
}

proc point_of {net} {
  return [centre [driver_inst $net]]
}

# An existing net whose new loads lie more than 25 um from its driver is
# tapped through a spare buffer beside the driver, so that the old loads
# keep the slew that they had.
set tap_reach [$block micronsToDbu 25]
proc tap {net loads name} {
  set from [point_of $net]
  set far 0
  foreach point $loads { set far [expr {max($far, [distance $from $point])}] }
  if {$far <= $::tap_reach} { return $net }
  return [gate buf $from [list $net] $name]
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

set failures 0
proc expect {what got wanted} {
  if {$got != $wanted} {
    puts "ECO: check failed: $what"
    incr ::failures
  }
}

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
# Lists
# ============================================================================

set list [open $out_dir/spares_used.tsv w]
puts $list "# instance\tpin\tnet"
foreach name [lsort $used_spares] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
    puts $list "$name\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
  }
}
close $list

set list [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] { puts $list $name }
close $list
puts "ECO: [llength $used_spares] spares used, [dict size $changed_nets] nets changed"

# ============================================================================
# Routing of the changed nets
# ============================================================================

# The changed nets lose their wires. Every other net keeps its wires, which
# become special wiring for the router's session, so that the router treats
# them as fixed and routes only the changed nets.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $out_dir/eco_netlist.def

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
write_def $out_dir/eco_routed.def
puts "ECO: routed"
