# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare gate groups placed by the reach rule
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach      [ord::microns_to_dbu $::env(SPARE_REACH)]
set max_shift  [ord::microns_to_dbu $::env(SPARE_SHIFT)]

# ============================================================================
# Group block
# ============================================================================

# The cells of a group fill two rows from the west, the lower row up to half
# of the sites, and the tie cells close the upper row.
set masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "spare cell $name is not in the libraries"
  }
  lappend masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set ties $::env(SPARE_TIES)

set layout {}
set sites 0
foreach master [concat $masters [lrepeat $ties $tie_master]] {
  incr sites [expr {[$master getWidth] / $site_width}]
}
set half    [expr {($sites + 1) / 2}]
set columns {0 0}
set level   0
foreach master [concat $masters [lrepeat $ties $tie_master]] {
  set width [expr {[$master getWidth] / $site_width}]
  if {$level == 0 && [lindex $columns 0] + $width > $half} {
    set level 1
  }
  lappend layout [list $master $level [lindex $columns $level]]
  lset columns $level [expr {[lindex $columns $level] + $width}]
}
set block_width [expr {max([lindex $columns 0], [lindex $columns 1]) * $site_width}]

# ============================================================================
# Row area
# ============================================================================

# Rows already stop at the macro keep-outs, and hard placement blockages
# hold no group either. At the top the channel between the apply engine
# and the partitions west of it, and the east column, carry the drain buses
# and the egress port buffers, so their rows hold no group.
set skipped {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend skipped [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

if {[info exists ::env(SPARE_SKIP_BESIDE)]} {
  set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
  set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
  set core   [$block getCoreArea]
  set beside ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_SKIP_BESIDE)} {
      set beside [$inst getBBox]
    }
  }
  set west_limit [$core xMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] <= [$beside xMin]} {
      set west_limit [expr {max($west_limit, [$box xMax] + $halo_x)}]
    }
  }
  set south [expr {[$beside yMin] - $halo_y}]
  set north [expr {[$beside yMax] + $halo_y}]
  lappend skipped [list $west_limit [$beside xMin] $south $north]
  lappend skipped [list [$beside xMax] [$core xMax] $south $north]
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $skipped {
    lassign $area west east south north
    if {[$box yMax] <= $south || [$box yMin] >= $north} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x0 < $west} {
        lappend kept [list $x0 [expr {min($x1, $west)}]]
      }
      if {$x1 > $east} {
        lappend kept [list [expr {max($x0, $east)}] $x1]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    lappend segments [list $x0 $x1 [$box yMin] [$box yMax]]
  }
}
set segments [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $segments]]]

# Runs of adjacent rows with the same ends form the rectangles.
set rectangles {}
set run {}
foreach segment $segments {
  lassign $segment x0 x1 y0 y1
  if {$run ne ""} {
    lassign $run rx0 rx1 ry0 ry1
    if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
      set run [list $x0 $x1 $ry0 $y1]
      continue
    }
    lappend rectangles $run
  }
  set run [list $x0 $x1 $y0 $y1]
}
lappend rectangles $run

# ============================================================================
# Grid
# ============================================================================

# The fewest groups for which every point of a rectangle lies within the
# reach of its cell's centre.
set points {}
foreach rectangle $rectangles {
  lassign $rectangle x0 x1 y0 y1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set nx 1} {$nx <= 100} {incr nx} {
    set left [expr {$reach - $width / (2.0 * $nx)}]
    if {$left <= 0} {
      continue
    }
    set ny [expr {max(1, int(ceil($height / (2.0 * $left))))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0]} {
      set best [list [expr {$nx * $ny}] $nx $ny]
    }
  }
  lassign $best count nx ny
  puts [format "SPARE: rectangle %.3f %.3f %.3f x %.3f um, %d x %d" \
          [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
          [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $nx $ny]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * $width / $nx}] \
                           [expr {$y0 + ($j + 0.5) * $height / $ny}] $rectangle]
    }
  }
}

# ============================================================================
# Placement
# ============================================================================

# Placed instances at the floorplan are the macros, the tap cells and the
# groups already made.
proc block_is_free {x y width height} {
  set x1 [expr {$x + $width}]
  set y1 [expr {$y + $height}]
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

proc row_orient {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return [$row getOrient]
    }
  }
  return ""
}

set group 0
set spare_area 0
set spare_insts {}
set spare_nets {}
foreach point $points {
  lassign $point px py rectangle
  lassign $rectangle x0 x1 y0 y1
  set rows [expr {($y1 - $y0) / $row_height}]
  if {$rows < 2} {
    utl::warn FLW 61 "rectangle at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] is one row high and holds no group"
    continue
  }

  # Nearest row boundary and site, then the least move along the rows that
  # clears the tap cells.
  set boundary [expr {int(round(($py - $y0) / double($row_height)))}]
  set boundary [expr {max(1, min($rows - 1, $boundary))}]
  set y [expr {$y0 + ($boundary - 1) * $row_height}]
  set x [expr {$x0 + int(round(($px - $block_width / 2.0 - $x0) / $site_width)) * $site_width}]
  set x [expr {max($x0, min($x1 - $block_width, $x))}]
  set placed ""
  for {set step 0} {$step * $site_width <= $max_shift} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set candidate [expr {$x + $shift * $site_width}]
      if {$candidate < $x0 || $candidate + $block_width > $x1} {
        continue
      }
      if {[block_is_free $candidate $y $block_width [expr {2 * $row_height}]]} {
        set placed $candidate
        break
      }
    }
    if {$placed ne ""} {
      break
    }
  }
  if {$placed eq ""} {
    utl::error FLW 62 "no free block for a spare group near [expr {$px / $dbu}] [expr {$py / $dbu}] um"
  }

  # Cells and tie cells, as laid out above
  set prefix "spare_g$group"
  set cells {}
  set tie_nets {}
  set count [dict create]
  foreach entry $layout {
    lassign $entry master level column
    set cell_x [expr {$placed + $column * $site_width}]
    set cell_y [expr {$y + $level * $row_height}]
    if {$master eq $tie_master} {
      set name "${prefix}_tie[llength $tie_nets]"
      set inst [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block "${name}_net"]
      $net setSigType SIGNAL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend tie_nets $net
    } else {
      set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_(\w+)$} [$master getName] {_\1}]]
      dict incr count $kind
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}[expr {[dict get $count $kind] - 1}]"]
      lappend cells $inst
    }
    $inst setOrient [row_orient $cell_x $cell_y]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus LOCKED
    lappend spare_insts $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }

  # Inputs shared out over the tie cells in order
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set per_tie [expr {int(ceil([llength $inputs] / double($ties)))}]
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $tie_nets [expr {$index / $per_tie}]]
    incr index
  }
  lappend spare_nets {*}$tie_nets

  puts [format "SPARE: group %d at %.3f %.3f um, moved %.3f um" $group \
          [ord::dbu_to_microns [expr {$placed + $block_width / 2}]] [ord::dbu_to_microns [expr {$y + $row_height}]] \
          [expr {(abs($placed + $block_width / 2 - $px) + abs($y + $row_height - $py)) / $dbu}]]
  incr group
}

# ============================================================================
# Protection
# ============================================================================

# Supplies first: a do-not-touch cell takes no new connection.
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

puts [format "SPARE: %d groups of %d cells, %.1f um2" $group [expr {[llength $masters] + $ties}] \
        [expr {$spare_area / $dbu / $dbu}]]

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
