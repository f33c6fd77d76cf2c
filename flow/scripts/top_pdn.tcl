# ----------------------------------------------------------------------------
# top_pdn.tcl
# Top power mesh on M8 and M9 over the partitions
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Mesh and standard cell grid
# ============================================================================

# The M8 and M9 mesh carries the supply across the die. The top's own cells
# in the columns, channels and strips reach it through M5, M6 and M7 straps,
# which stop at the partitions' outlines. All three layers share one pitch
# of 5.4 um, and every column, channel and strip is at least 8.1 um wide, so
# a strap of each rail lands in each of them whatever the partitions' places.
#
# M8 and M9 have 0.4 ohm a square, so the mesh is as wide and dense as the
# layers allow. The M9 pitch of 6.25 um puts two or three straps of each
# rail under every 16 um bump pad.
#
# A bank's current is taken to enter its M5 straps at the bank's middle, and
# runs along them to the nearest M8 crossing. The M8 pitch is therefore set
# close to 6.25 um so that a whole number of pitches separates the middles
# of the two bank rows, and a strap of each rail passes a quarter pitch from
# the middle of every bank.
set block [ord::get_db_block]
set bank_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ruo_bank"} {
    set box [$inst getBBox]
    lappend bank_middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set bank_middles [lsort -integer -unique $bank_middles]
if {[llength $bank_middles] != 2} {
  utl::error FLW 40 "expected the banks in two rows, found middles at $bank_middles"
}
set row_distance [expr {[lindex $bank_middles 1] - [lindex $bank_middles 0]}]
set mesh_pitch   [expr {$row_distance / round($row_distance / double([ord::microns_to_dbu 6.25]))}]
set mesh_pitch   [expr {$mesh_pitch - $mesh_pitch % 8}]
set core_south   [[$block getCoreArea] yMin]
set mesh_offset  [expr {([lindex $bank_middles 0] - $mesh_pitch / 4 - $core_south) % $mesh_pitch}]
set m8_pitch     [ord::dbu_to_microns $mesh_pitch]
set m8_offset    [ord::dbu_to_microns $mesh_offset]
set m8_spacing   [expr {$m8_pitch / 2 - 2.0}]
utl::info FLW 41 "M8 mesh pitch $m8_pitch um, offset $m8_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 5.17
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The router's deck wants wider cut spacing above M6 than the default via
# arrays give, so these connects set their cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# A bank's supply pins are its M5 straps, which the M8 mesh crosses. They
# are joined by via stacks cut to four rows, because a full stack under a
# 2 um strap closes 30 of the M6 or M7 tracks that the top routes over the
# banks.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells ruo_bank -halo 0.5
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

# The apply engine's supply pins are M6 straps. It gets M7 straps of its own
# at the core pitch, joined to its pins and to the M8 mesh like the core
# grid. A stack from M6 straight to M9 leaves M7 landings over 0.64 um wide,
# which the deck forbids. A pair of its M7 straps is centred on the engine's
# middle, where its current is taken to enter the M6 straps.
set apply_width [ord::dbu_to_microns [[[ord::get_db] findMaster ruo_apply] getWidth]]
set m7_offset   [expr {fmod($apply_width / 2 - 0.816, 5.4)}]
define_pdn_grid -name apply -voltage_domains CORE -macro -cells ruo_apply -halo 0.5
add_pdn_stripe -grid apply -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset $m7_offset
add_pdn_connect -grid apply -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid apply -layers {M7 M8} -cut_pitch 0.114
