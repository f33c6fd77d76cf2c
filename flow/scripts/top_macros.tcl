# ----------------------------------------------------------------------------
# top_macros.tcl
# Partition placement in the top outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

set channel     [ord::microns_to_dbu 8.1]
set east_column $channel
set row         [ord::microns_to_dbu 0.27]
set site        [ord::microns_to_dbu 0.054]

set banks {}
set apply ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ruo_bank  { lappend banks [$inst getName] }
    ruo_apply { set apply $inst }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || $apply eq ""} {
  utl::error FLW 30 "expected four banks and one apply engine"
}

# ============================================================================
# Banks
# ============================================================================

# The partitions are packed against the east column with fixed channels, so
# the west column takes whatever width the outline leaves for the ingress
# logic and no channel grows when a partition changes size. The two rows of
# banks and the centre channel fill the core's height.
set apply_width [[$apply getMaster] getWidth]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set east  [expr {[$core xMax] - $east_column - $apply_width}]
set east  [expr {$east - $east % $site}]
set west  [expr {$east - 2 * ($bank_width + $channel)}]
set west  [expr {$west - $west % $site}]
set south [$core yMin]
if {$south + 2 * $bank_height + $channel > [$core yMax]} {
  utl::error FLW 33 "the banks and the centre channel are taller than the core"
}
if {$west < [$core xMin] + $channel} {
  utl::error FLW 32 "the partitions leave no west column"
}

# u_bank0 and u_bank1 form the north row and u_bank2 and u_bank3 the south
# row, west to east. The south row is mirrored about the x axis, so that the
# channel-side pins of all four face the centre channel and their SRAMs lie
# along the outer edges.
foreach name $banks index {0 1 2 3} {
  set column [expr {$index % 2}]
  set x [expr {$west + $column * ($bank_width + $channel)}]
  if {$index < 2} {
    set y [expr {$south + $bank_height + $channel}]
    set orient R0
  } else {
    set y $south
    set orient MX
  }
  place_macro -macro_name $name -orientation $orient \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Apply engine
# ============================================================================

# East of the banks, spanning both rows and centred on the centre channel,
# so that lane 0 faces the north banks and lane 1 the south banks. The strips
# left above and below it hold top cells and get their own straps.
set apply_height [[$apply getMaster] getHeight]
set apply_south  [expr {$south + $bank_height + $channel / 2 - $apply_height / 2}]
set apply_south  [expr {$apply_south - $apply_south % $row}]
place_macro -macro_name [$apply getName] -orientation R0 \
  -location [list [ord::dbu_to_microns $east] [ord::dbu_to_microns $apply_south]]
$apply setPlacementStatus FIRM

foreach inst [concat [lmap name $banks { $block findInst $name }] [list $apply]] {
  set box [$inst getBBox]
  utl::info FLW 31 "[$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}

# ============================================================================
# Channel west of the apply engine
# ============================================================================

# The channel carries the drain buses into the apply engine. A soft blockage
# keeps global placement from putting the top's own logic there, so it holds
# only the repeaters of the repairs and no spare group is needed in it.
set channel_blockage [odb::dbBlockage_create $block [expr {$east - $channel}] $apply_south \
                        $east [expr {$apply_south + $apply_height}]]
$channel_blockage setSoft

# ============================================================================
# Strip south of the apply engine
# ============================================================================

# The egress and descriptor logic lies north of the apply engine, beside its
# kdt_ and cfg_ pins, and the strip south of it faces no pin that the top's
# own logic drives. Its rows end at the east banks instead, so the strip
# holds no cell and no spare group.
set strip_west [expr {$east - $channel}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $apply_south || [$box xMax] <= $strip_west} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {($strip_west - [$box xMin]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
}
utl::info FLW 34 "rows south of [$apply getName] end at [ord::dbu_to_microns $strip_west] um"
