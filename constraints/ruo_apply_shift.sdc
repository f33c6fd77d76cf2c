# ----------------------------------------------------------------------------
# ruo_apply_shift.sdc
# Apply engine constraints, scan shift mode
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

# drain from the banks
port_budget input  drn?_data*      $scan_budget   25
port_budget input  drn?_valid      $scan_budget   60
port_budget input  drn?_last       $scan_budget   20
port_budget output drn?_credit     $scan_budget   25

# egress
port_budget output mem?_data*      $scan_budget  -10
port_budget output mem?_valid      $scan_budget    5
port_budget input  mem?_ready      $scan_budget  -30

# descriptor writes and status
port_budget input  kdt_data*       $scan_budget   10
port_budget input  kdt_index*      $scan_budget   10
port_budget input  kdt_we          $scan_budget   10
port_budget output stat_combined*  $scan_budget   80
port_budget output stat_idle       $scan_budget   45
port_budget output stat_sent*      $scan_budget   30

# reset
port_budget input  rst_n           $scan_budget  140

# test
port_budget input  scan_en         $scan_budget   65
port_budget input  scan_mode       $scan_budget    0
port_budget input  scan_in*        $scan_budget  -20
port_budget output scan_out*       $scan_budget    0
