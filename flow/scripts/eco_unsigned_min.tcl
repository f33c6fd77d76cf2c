# ----------------------------------------------------------------------------
# eco_unsigned_min.tcl
# Reduction code 7 as unsigned minimum on the routed apply engine
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set ::clock_tree_built 1
read_sdc $::env(RUO_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_prefix eco_unsigned_min

# ============================================================================
# Extraction
# ============================================================================

# One set of extraction rules serves both corners, and each corner reads the
# SPEF for itself.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_corners $::env(RESULTS_DIR)/6_eco_before.spef

puts "setup before the ECO"
report_worst_slack -max -digits 1
puts "hold before the ECO"
report_worst_slack -min -digits 1

# ============================================================================
# Netlist queries
# ============================================================================

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: register $name not found"
  }
  return $inst
}

proc output_net {inst} {
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName] drives no net"
  }
  return $net
}

# Every scan flop of the kit has only QN, so the registers' outputs are
# inverted and the patch is written for that polarity.
proc register_qn {name} {
  set inst [find_register $name]
  set out [$inst getFirstOutput]
  if {[[$out getMTerm] getName] ne "QN"} {
    error "ECO: $name has no QN output"
  }
  return [$out getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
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

# The combinational cells behind the given pins, up to registers, clock
# gates and ports, in an order in which every cell follows its drivers.
proc fanin_cone {pins} {
  set order {}
  set seen [dict create]
  set stack {}
  foreach pin $pins {
    set driver [driver_inst [$pin getNet]]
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

# ============================================================================
# Logic simulation of a cone
# ============================================================================

# The compare and the accumulator are found by their function: a cone is
# evaluated on random register states, each bit of a value being one state,
# with the Boolean functions of the cells' Liberty views.
set vectors 128
set all_ones [expr {(1 << $vectors) - 1}]
expr {srand(7)}

proc random_word {} {
  set word 0
  for {set i 0} {$i < $::vectors} {incr i 16} {
    set word [expr {($word << 16) | int(rand() * 65536)}]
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

# values: net name -> value, preset for the sources; returns every net's value.
# A value bit is one vector. A net in forced takes the value given there.
proc simulate {cone values {forced {}}} {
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
          dict set values [$net getName] [random_word]
        }
        set pin($name) [dict get $values [$net getName]]
      }
    }
    foreach {name function} [cell_functions [[$inst getMaster] getName]] {
      if {[dict exists $outputs $name]} {
        set net [dict get $outputs $name]
        if {[dict exists $forced $net]} {
          dict set values $net [dict get $forced $net]
        } else {
          dict set values $net [expr $function]
        }
      }
    }
  }
  return $values
}

# A register's state is the complement of its QN net.
proc set_state {values net states} {
  dict set values [$net getName] [expr {~$states & $::all_ones}]
  return $values
}

proc bit_of {word i} {
  return [expr {($word >> $i) & 1}]
}

# Nets whose value equals the word or its complement, and among them those
# whose driver reads none of the others.
proc nets_equal {values word} {
  set inverse [expr {~$word & $::all_ones}]
  set equal {}
  dict for {net value} $values {
    if {$value == $word} { dict set equal $net 1 }
    if {$value == $inverse} { dict set equal $net 0 }
  }
  return $equal
}

proc first_nets {equal} {
  set roots {}
  dict for {name polarity} $equal {
    set net [$::block findNet $name]
    set driver [driver_inst $net]
    if {$driver eq "NULL"} { continue }
    set inner 0
    foreach pin [input_iterms $driver] {
      if {[dict exists $equal [[$pin getNet] getName]]} { set inner 1 }
    }
    if {!$inner} { lappend roots $net $polarity }
  }
  return $roots
}

# ============================================================================
# Netlist edits
# ============================================================================

set new_cells {}
set touched_nets [dict create]

# The incremental router follows every net that changes from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc add_cell {master name inputs} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_master "${::eco_prefix}_$name"]
  set output [odb::dbNet_create $::block "${::eco_prefix}_${name}_out"]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  [$inst getFirstOutput] connect $output
  touch $output
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} { $iterm connect [$::block findNet VDD] }
    if {$type eq "GROUND"} { $iterm connect [$::block findNet VSS] }
  }
  lappend ::new_cells $inst
  return $output
}

# Scan inputs stay on the nets they had, so that the chains keep shifting the
# registers' own states.
# The decode of the code register: the cells whose inputs are all its
# outputs or decoded from them, in an order in which every cell follows its
# drivers, and the nets that they and the register drive.
proc code_decode {code_nets} {
  set nets [dict create]
  foreach net $code_nets { dict set nets [$net getName] $net }
  set cells {}
  set seen [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name net} $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_source $inst] || [dict exists $seen [$inst getName]]} { continue }
        set inside 1
        foreach pin [input_iterms $inst] {
          if {![dict exists $nets [[$pin getNet] getName]]} { set inside 0 }
        }
        if {!$inside} { continue }
        dict set seen [$inst getName] 1
        lappend cells $inst
        dict set nets [[[$inst getFirstOutput] getNet] getName] [[$inst getFirstOutput] getNet]
        set grown 1
      }
    }
  }
  return [list $cells [dict values $nets]]
}

# The loads of a net outside the given cells, scan inputs and ports left out.
proc outside_loads {net cells} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[lsearch -exact $cells $inst] >= 0 || [lsearch -exact $::new_cells $inst] >= 0} { continue }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} { continue }
    lappend pins $iterm
  }
  return $pins
}

proc move_pins {pins from to} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
}

# Threshold flavour of a cell, for a new cell that joins it.
proc flavour {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tag
  return $tag
}

# ============================================================================
# Register states of a lane
# ============================================================================

# Operand pairs of the vectors: first every ordered pair of the corner
# values, then equal values, then pairs that agree above bit k and differ
# below it for every k, so that a compare of the upper bits alone cannot
# pass for the whole compare; the rest random.
proc operand_pairs {} {
  set corners {0x00000000 0x00000001 0x7FFFFFFF 0x80000000 0xFFFFFFFE 0xFFFFFFFF}
  set pairs {}
  foreach a $corners {
    foreach b $corners { lappend pairs [list [expr {$a}] [expr {$b}]] }
  }
  set a [expr {[random_word] & 0xFFFFFFFF}]
  lappend pairs [list $a $a]
  for {set k 1} {$k < 32} {incr k} {
    set a [expr {[random_word] & 0xFFFFFFFF}]
    set low [expr {([random_word] % ((1 << $k) - 1)) + 1}]
    lappend pairs [list $a [expr {$a ^ $low}]]
  }
  while {[llength $pairs] < $::vectors} {
    lappend pairs [list [expr {[random_word] & 0xFFFFFFFF}] [expr {[random_word] & 0xFFFFFFFF}]]
  }
  return $pairs
}

# The word of one bit of a value over the vectors.
proc bit_word {words bit} {
  set word 0
  for {set i 0} {$i < $::vectors} {incr i} {
    set word [expr {$word | ((([lindex $words $i] >> $bit) & 1) << $i)}]
  }
  return $word
}

# States of every register of a lane's window write cone, with the code
# register holding the given code in every vector and one entry selected,
# so that the accumulator is that entry's partial0. The other registers are
# random. Returns the states by net, and the accumulator and operand of
# each vector.
proc lane_states {prefix code} {
  set values [dict create]
  foreach bit {0 1 2} {
    set states [expr {(($code >> $bit) & 1) ? $::all_ones : 0}]
    set values [set_state $values [register_qn "$prefix.reduce_reduction\\\[$bit\\\]\$_DFF_P_"] $states]
  }
  set entries {}
  set accumulators {}
  set operands {}
  foreach pair [operand_pairs] {
    lappend entries [expr {int(rand() * 8)}]
    lappend accumulators [lindex $pair 0]
    lappend operands [lindex $pair 1]
  }

  for {set bit 0} {$bit < 32} {incr bit} {
    set name "$prefix.reduce_operand\\\[$bit\\\]\$_DFF_P_"
    set values [set_state $values [register_qn $name] [bit_word $operands $bit]]
  }
  for {set entry 0} {$entry < 8} {incr entry} {
    set selected 0
    for {set i 0} {$i < $::vectors} {incr i} {
      if {[lindex $entries $i] == $entry} { set selected [expr {$selected | (1 << $i)}] }
    }
    set values [set_state $values [register_qn "$prefix.reduce_entry\\\[$entry\\\]\$_DFF_P_"] $selected]
    for {set bit 0} {$bit < 32} {incr bit} {
      set states [expr {([bit_word $accumulators $bit] & $selected) | ([random_word] & ~$selected & $::all_ones)}]
      set name "$prefix.u_window.g_entry\\\[$entry\\\].partial0\\\[$bit\\\]\$_DFF_P_"
      set values [set_state $values [register_qn $name] $states]
    }
  }
  return [list $values $accumulators $operands]
}

# The compare of each vector as a word, signed or unsigned.
proc compare_word {accumulators operands signed} {
  set below 0
  for {set i 0} {$i < $::vectors} {incr i} {
    set a [lindex $accumulators $i]
    set b [lindex $operands $i]
    if {$signed} {
      if {$a >= 0x80000000} { set a [expr {$a - 0x100000000}] }
      if {$b >= 0x80000000} { set b [expr {$b - 0x100000000}] }
    }
    if {$a < $b} { set below [expr {$below | (1 << $i)}] }
  }
  return $below
}

proc sign_word {words} {
  set sign 0
  for {set i 0} {$i < $::vectors} {incr i} {
    set sign [expr {$sign | ([bit_of [lindex $words $i] 31] << $i)}]
  }
  return $sign
}

proc partial0_pins {prefix} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[string match "$prefix.u_window.g_entry*partial0*" [$inst getName]]
        && [string match SDF* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm D]
    }
  }
  if {[llength $pins] != 256} {
    error "ECO: $prefix has [llength $pins] partial0 bits, not 256"
  }
  return $pins
}

# ============================================================================
# Patch of each lane
# ============================================================================

# Code 7 is decoded as code 1 (signed minimum), and while the code is 7 the
# signs of the accumulator and the operand are inverted inside that compare,
# which makes it unsigned: a <u b exactly when (a ^ 2^31) <s (b ^ 2^31).
# The sign bits enter the compare at its last gates, so the inversions lie
# off its longest path.
set lane_checks {}
set compare_nets {}
foreach lane {0 1} {
  set prefix "u_lane$lane"
  set reduction {}
  foreach bit {0 1 2} {
    lappend reduction [register_qn "$prefix.reduce_reduction\\\[$bit\\\]\$_DFF_P_"]
  }
  set cone [fanin_cone [partial0_pins $prefix]]
  puts "ECO: $prefix window write cone of [llength $cone] cells"

  # ------------------------------------------------------------------------
  # Compare and signs, found where code 1 reads them
  # ------------------------------------------------------------------------

  # Synthesis merges parts of the code's decode into the compare, so the
  # compare is sought with code 1 in the register, which is how code 7 is
  # read once decoded as code 1.
  lassign [lane_states $prefix 1] values accumulators operands
  set values [simulate $cone $values]
  set roots [first_nets [nets_equal $values [compare_word $accumulators $operands 1]]]
  set signs [nets_equal $values [sign_word $accumulators]]
  dict for {name polarity} [nets_equal $values [sign_word $operands]] {
    dict set signs $name $polarity
  }
  if {[llength $roots] == 0} {
    error "ECO: $prefix: no compare found"
  }
  foreach {net polarity} $roots {
    puts "ECO: $prefix signed compare on [$net getName], driven by [[driver_inst $net] getName]"
    lappend compare_nets $prefix $net $polarity
  }

  # Reference values of the window's partial0 inputs for the check at the
  # end: every code on the unpatched cone, and for code 7 the unpatched cone
  # at code 1 with its compare nets forced to the unsigned compare.
  set unsigned_below [compare_word $accumulators $operands 0]
  set forced [dict create]
  foreach {net polarity} $roots {
    dict set forced [$net getName] [expr {$polarity ? $unsigned_below : ~$unsigned_below & $all_ones}]
  }
  set pins [partial0_pins $prefix]
  foreach code {0 1 2 3 4 5 6 7} {
    set states $values
    foreach bit {0 1 2} {
      set states [set_state $states [lindex $reduction $bit] [expr {(($code >> $bit) & 1) ? $all_ones : 0}]]
    }
    if {$code == 7} {
      set states [set_state $states [lindex $reduction 1] 0]
      set states [set_state $states [lindex $reduction 2] 0]
      set reference [simulate $cone $states $forced]
      set states [set_state $states [lindex $reduction 1] $all_ones]
      set states [set_state $states [lindex $reduction 2] $all_ones]
    } else {
      set reference [simulate $cone $states]
    }
    set expected {}
    foreach pin $pins {
      lappend expected [dict get $reference [[$pin getNet] getName]]
    }
    lappend lane_checks $prefix $code $states $expected
  }

  # ------------------------------------------------------------------------
  # Code 7 decoded as code 1
  # ------------------------------------------------------------------------

  # The cells that read only the code register form its decode. Each net of
  # the decode that logic outside it reads, and that differs between codes
  # 7 and 1, takes code 1's value while the code is 7. The decode of FP32
  # add, which selects the accumulator ahead of the compare, is the same
  # for both codes and gets no cell.
  lassign $reduction code0_n code1_n code2_n
  set code_flavour [flavour [driver_inst $code1_n]]
  lassign [code_decode $reduction] decode_cells decode_nets

  set states [dict create]
  set states [set_state $states $code0_n 3]
  set states [set_state $states $code1_n 2]
  set states [set_state $states $code2_n 2]
  set states [simulate $decode_cells $states]

  set is_code7 [add_cell NOR3x1_ASAP7_75t_$code_flavour lane${lane}_is_code7 \
                  [list A $code0_n B $code1_n C $code2_n]]
  set not_code7 ""
  set index 0
  foreach net $decode_nets {
    set outside [outside_loads $net $decode_cells]
    if {[llength $outside] == 0} { continue }
    set value [dict get $states [$net getName]]
    set as_code1 [bit_of $value 0]
    set as_code7 [bit_of $value 1]
    if {$as_code1 == $as_code7} { continue }
    if {$as_code1} {
      set remapped [add_cell OR2x2_ASAP7_75t_$code_flavour lane${lane}_decode$index \
                      [list A $net B $is_code7]]
    } else {
      if {$not_code7 eq ""} {
        set not_code7 [add_cell OR3x1_ASAP7_75t_$code_flavour lane${lane}_not_code7 \
                         [list A $code0_n B $code1_n C $code2_n]]
      }
      set remapped [add_cell AND2x2_ASAP7_75t_$code_flavour lane${lane}_decode$index \
                      [list A $net B $not_code7]]
    }
    puts "ECO: $prefix decode net [$net getName] reads $as_code7 for code 7 and $as_code1 for code 1"
    move_pins $outside $net $remapped
    incr index
  }

  # ------------------------------------------------------------------------
  # Signs inverted inside the compare while the code is 7
  # ------------------------------------------------------------------------

  # The cells of the compare's cone that read a sign, or a cell that does,
  # see the inverted signs. A cell whose output is itself a sign (a buffer,
  # an inverter or the accumulator select) passes the sign on and is left
  # alone, so every sign is inverted once. Where such a cell also feeds
  # logic outside the compare (the FP32 adder shares gates with it), it
  # keeps its place for that logic and the compare takes a copy of it.
  set root_pins {}
  foreach {net polarity} $roots {
    lappend root_pins [lindex [outside_loads $net {}] 0]
  }
  set root_names [dict create]
  foreach {net polarity} $roots {
    dict set root_names [$net getName] 1
  }
  set compare_cells [fanin_cone $root_pins]
  set compare_cone [dict create]
  foreach inst $compare_cells {
    dict set compare_cone [$inst getName] 1
  }
  set flipped_nets [dict create]
  set copies [dict create]
  set dependent [dict create]
  set index 0
  foreach inst $compare_cells {
    set output [[$inst getFirstOutput] getNet]
    if {[dict exists $signs [$output getName]]} { continue }
    set inputs {}
    set reads 0
    foreach pin [input_iterms $inst] {
      set name [[$pin getNet] getName]
      if {[dict exists $signs $name]} {
        if {![dict exists $flipped_nets $name]} {
          set net [$pin getNet]
          dict set flipped_nets $name [add_cell XOR2x2_ASAP7_75t_[flavour [driver_inst $net]] \
                                         lane${lane}_sign[dict size $flipped_nets] [list A $net B $is_code7]]
          touch $net
        }
        lappend inputs $pin [dict get $flipped_nets $name]
        set reads 1
      } elseif {[dict exists $dependent $name]} {
        if {[dict exists $copies $name]} {
          lappend inputs $pin [dict get $copies $name]
        }
        set reads 1
      }
    }
    if {!$reads} { continue }
    dict set dependent [$output getName] 1

    # A cell is the compare's own when every load of its output lies in the
    # compare's cone, or its output is a compare net.
    set shared 0
    if {![dict exists $root_names [$output getName]]} {
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![dict exists $compare_cone [[$load getInst] getName]]} { set shared 1 }
      }
    }
    if {$shared} {
      set connections {}
      foreach pin [input_iterms $inst] {
        set net [$pin getNet]
        set at [lsearch -exact $inputs $pin]
        if {$at >= 0} { set net [lindex $inputs [expr {$at + 1}]] }
        lappend connections [[$pin getMTerm] getName] $net
      }
      set copy [add_cell [[$inst getMaster] getName] lane${lane}_compare$index $connections]
      dict set copies [$output getName] $copy
      puts "ECO: $prefix [$inst getName] also feeds logic outside the compare and is copied"
      incr index
    } else {
      foreach {pin net} $inputs {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
        touch $old
        touch $net
      }
    }
  }
  if {[dict size $flipped_nets] == 0} {
    error "ECO: $prefix: the compare reads no sign net"
  }
  puts "ECO: $prefix [dict size $flipped_nets] sign nets inverted, [dict size $copies] cells copied"
}

# ============================================================================
# Check of the patched lanes
# ============================================================================

# The patched cone must give every partial0 input its reference value, in
# every vector and for every code.
foreach {prefix code states expected} $lane_checks {
  set pins [partial0_pins $prefix]
  set values [simulate [fanin_cone $pins] $states]
  foreach pin $pins value $expected {
    if {[dict get $values [[$pin getNet] getName]] != $value} {
      error "ECO: $prefix [[$pin getInst] getName] differs from its reference for code $code"
    }
  }
  puts "ECO: $prefix partial0 inputs equal their references for code $code"
}

puts "ECO: [llength $new_cells] cells added"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the centre of the pins that it joins. The fill
# cells around that point give way, and the legalizer moves only the new
# cells, with every other cell locked.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
      lassign [$other_inst getLocation] ox oy
      incr x $ox
      incr y $oy
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set fill_window [$block micronsToDbu 2.0]
set fill_rows   [$block micronsToDbu 0.3]
set removed_fill {}
foreach inst $new_cells {
  lassign [pin_centre $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} { continue }
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) <= $fill_window && abs($oy - $y) <= $fill_rows} {
      lappend removed_fill [$other getName]
      odb::dbInst_destroy $other
    }
  }
}
puts "ECO: [llength $removed_fill] fill cells removed"

set start_places [dict create]
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} { continue }
  dict set start_places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
                              -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set moved 0
dict for {name place} $start_places {
  if {[[$block findInst $name] getLocation] ne $place} { incr moved }
}
if {$moved > 0} {
  error "ECO: $moved cells of the start moved"
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO: %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
          [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched_nets] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

# ============================================================================
# Timing after the change
# ============================================================================

extract_corners $::env(RESULTS_DIR)/6_eco_after.spef
puts "setup after the ECO"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "hold after the ECO"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Worst setup and hold slack through each new cell, and the worst path
# through each compare.
foreach inst $new_cells {
  set pin [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  puts [format "ECO: %-40s setup %7s ps, hold %7s ps" [$inst getName] {*}$slacks]
}
foreach {prefix net polarity} $compare_nets {
  report_checks -through [get_nets [$net getName]] -path_delay max -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
