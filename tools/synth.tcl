# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

lassign $argv level out_dir sdc threads
if {$threads eq ""} { set threads 8 }
file mkdir $out_dir
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
# The SRAM view is in ns and pF, so it must come after a cell library.
lappend libs $lib_dir/fakeregfile_128x64.lib
read_liberty {*}$libs

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $lef_dir/fakeregfile_128x64.lef

# Every register must have a scan twin, and inferred clock gates would have
# no test enable, so the mapper sees only flops that the scan swap can replace.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
              SDF* ICG*}

# ============================================================================
# Design rules
# ============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# ============================================================================
# Sources
# ============================================================================

set sources [list rtl/ruo_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}

set partitions {}
if {$level eq "ruo_top"} { set partitions {ruo_bank ruo_apply} }
set blackbox_options {}
foreach partition $partitions { lappend blackbox_options -blackbox $partition }

read_rtl -top $level -ignore_assertions {*}$blackbox_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$level.v
report_results
report_cell_usage
report_design_area
report_checks -path_count 10 -format end
report_checks -path_count 3
