# ----------------------------------------------------------------------------
# eco_common.tcl
# Queries, logic simulation and spare edits of ECOs
# ----------------------------------------------------------------------------

# Sourced by an ECO stage after load_design, with block, out_dir and prefix
# set. Spares in the lists of ECO_USED_BEFORE, taken by an earlier ECO, are
# never taken again.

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
# Spares
# ============================================================================

set used_spares {}
set used_before {}
if {[info exists ::env(ECO_USED_BEFORE)]} {
  foreach file $::env(ECO_USED_BEFORE) {
    set list [open $file]
    while {[gets $list line] >= 0} {
      if {[string match "#*" $line]} { continue }
      lappend used_before [lindex [split $line \t] 0]
    }
    close $list
  }
  set used_before [lsort -unique $used_before]
}
set tie_nets     [dict create]
set changed_nets [dict create]

proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

# The free spare of a function in the group nearest to a point.
proc nearest_spare {function point} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g(\\d+)_${function}_" $name]} { continue }
    if {[lsearch -exact $::used_spares $name] >= 0 || [lsearch -exact $::used_before $name] >= 0} { continue }
    set far [distance [centre $inst] $point]
    if {$best eq "" || $far < $best_distance} {
      set best $inst
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "ECO: no free $function spare left"
  }
  return $best
}

proc take_spare {function point} {
  set best [nearest_spare $function $point]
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
# driving a new net. A spare taken ahead of its inputs is wired later.
proc gate {function point inputs name} {
  return [wire_spare [take_spare $function $point] $inputs $name]
}

proc wire_spare {inst inputs name} {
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
    if {![regexp {^spare_g(\d+)_buf_} $name_] || [lsearch -exact $::used_spares $name_] >= 0
        || [lsearch -exact $::used_before $name_] >= 0} { continue }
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
# Checks and lists
# ============================================================================

set failures 0
proc expect {what got wanted} {
  if {$got != $wanted} {
    puts "ECO: check failed: $what"
    incr ::failures
  }
}

# The list names the spares that this ECO took, and those of earlier ECOs
# with a pin on a net that it changed, with every pin's net as it now is.
proc write_lists {} {
  set listed $::used_spares
  foreach name $::used_before {
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $::changed_nets [$net getName]] && [lsearch -exact $listed $name] < 0} {
        lappend listed $name
      }
    }
  }
  set list [open $::out_dir/spares_used.tsv w]
  puts $list "# instance\tpin\tnet"
  foreach name [lsort $listed] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
      puts $list "$name\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
    }
  }
  close $list

  set list [open $::out_dir/changed_nets.txt w]
  foreach name [lsort [dict keys $::changed_nets]] { puts $list $name }
  close $list
  puts "ECO: [llength $::used_spares] spares used, [dict size $::changed_nets] nets changed"
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

# The changed nets lose their wires. Every other net keeps its wires, which
# become special wiring for the router's session, so that the router treats
# them as fixed and routes only the changed nets.
proc route_changed_nets {} {
  dict for {name net} $::changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  write_def $::out_dir/eco_netlist.def

  set held 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $::changed_nets [$net getName]]} { continue }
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
  write_def $::out_dir/eco_routed.def
  puts "ECO: routed"
}
