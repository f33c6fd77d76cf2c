# ----------------------------------------------------------------------------
# ruo_apply.sdc
# Apply engine constraints for synthesis and layout
# ----------------------------------------------------------------------------

set period            1066.6

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# Outside delays in ps, the latest (max) and the earliest (min) that the top
# gives each port group, worst over the four bank placements, with the
# margins of the specification (section on partition budgets). The drain
# inputs and the banks' drain outputs share one period between the bank's
# clock-to-output, the top's route and this engine's setup, so their maxima
# are set together. The egress ports take the top's 533 ps and its route
# across the east column through the port buffers. mem?_ready reaches the
# port before the mean clock arrival here, hence its negative minimum.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc port_budget {direction ports max min} {
  global outside
  set_${direction}_delay {*}$outside -max $max [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}

# drain from the banks
port_budget input  drn?_data*               780   25
port_budget input  drn?_valid               660   60
port_budget input  drn?_last                680   20
port_budget output drn?_credit              775   25

# egress
port_budget output mem?_data*               760  -10
port_budget output mem?_valid               760    5
port_budget input  mem?_ready               600  -30

# descriptor writes and status
port_budget input  kdt_data*                430   10
port_budget input  kdt_index*               400   10
port_budget input  kdt_we                   400   10
port_budget output stat_combined*           655   80
port_budget output stat_idle                615   45
port_budget output stat_sent*               615   30

# reset
port_budget input  rst_n                    605  140

# test
port_budget input  scan_en                  590   65
port_budget input  scan_mode                590    0
port_budget input  scan_in*                 590  -20
port_budget output scan_out*                550    0
