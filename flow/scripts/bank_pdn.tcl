# ----------------------------------------------------------------------------
# bank_pdn.tcl
# Bank power grid, rails to M5 straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# The M5 straps are the bank's supply pins. The top lands its via stacks on
# them, so they run the full height of the block. At the top the whole
# bank's current is taken to enter each strap at the bank's middle and to
# run along it to the nearest stacks, up to 3 um away, so the straps are
# 0.408 um wide, the widest of the layer's allowed widths under its 0.48 um
# limit, for about 16% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs stand upright, so their M4 supply stripes run east-west and every
# core M5 strap that crosses them takes a via.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
