# ----------------------------------------------------------------------------
# ruo_bank_shift.sdc
# Bucket bank constraints, scan shift mode
# ----------------------------------------------------------------------------

set period       5000
set scan_budget  3000

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own arcs carry 10 % each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The tester drives and samples every port with the scan timing, and the
# top adds its route to each partition port, so the latest outside delay
# is 3 ns. The earliest delays do not depend on the period and are those of
# function mode. scan_en is one of the ports, so the clock gates pass edges
# and the shift paths keep their hold checks. scan_mode drives nothing
# inside a partition.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

proc port_budget {direction ports max min} {
  global outside
  set_${direction}_delay {*}$outside -max $max [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}

# ingress
port_budget input  enq_bucket*     $scan_budget   -5
port_budget input  enq_valid*      $scan_budget    5
port_budget input  enq_data*       $scan_budget  -10
port_budget output enq_credit*     $scan_budget  -10

# drain to the apply engine
port_budget output drn_data*       $scan_budget  -20
port_budget output drn_valid       $scan_budget   20
port_budget output drn_last        $scan_budget  -10
port_budget input  drn_credit      $scan_budget    5

# configuration, BIST and status
port_budget input  cfg_age_limit*  $scan_budget    0
port_budget input  cfg_drain_all   $scan_budget   20
port_budget input  cfg_low_water*  $scan_budget    0
port_budget input  bist_sel        $scan_budget   15
port_budget input  bist_start      $scan_budget   -5
port_budget input  bist_clear      $scan_budget   -5
port_budget output bist_done       $scan_budget   -5
port_budget output bist_fail*      $scan_budget  -10
port_budget output stat_idle       $scan_budget   -5

# reset
port_budget input  rst_n           $scan_budget   55

# test
port_budget input  scan_en         $scan_budget   25
port_budget input  scan_mode       $scan_budget    0
port_budget input  scan_in*        $scan_budget    0
port_budget output scan_out*       $scan_budget   30
