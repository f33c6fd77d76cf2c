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
# in the channels and strips reach it through M5, M6 and M7 straps, which
# stop at the partitions' outlines.
#
# M8 and M9 have 0.4 ohm a square, so the mesh is as wide and dense as the
# layers allow and is laid on the bump grid. Every VSS strap is centred on a
# multiple of 6.25 um from the die origin, with its VDD partner 3 um further
# on, so each bump has two or three straps of its own rail under it. VSS gets
# the centred straps because it has fewer bumps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 5.17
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

# A bank's supply pins are its M5 straps, which the M8 mesh crosses. The
# apply engine's are M6 straps, which the M9 mesh crosses. The stacks are
# cut to four rows or columns of vias, because a full stack under a 2 um
# strap closes 30 of the M6 or M7 tracks that the top routes over the
# partitions.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells ruo_bank -halo 0.5
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

define_pdn_grid -name apply -voltage_domains CORE -macro -cells ruo_apply -halo 0.5
add_pdn_connect -grid apply -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
