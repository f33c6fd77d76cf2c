# ----------------------------------------------------------------------------
# ruo_apply_func.sdc
# Apply engine constraints, function mode
# ----------------------------------------------------------------------------

set period            1066.6
set partition_budget  [expr {0.60 * $period}]
set reset_budget      [expr {0.30 * $period}]
set egress_budget     573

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
# Mode
# ============================================================================

# No shift in function mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every partition output leaves a flop and every input enters one behind at
# most a short decode. Each side keeps 40 % of the period for its own
# clock-to-output or setup, which leaves 20 % (213 ps) for the top's route to
# the farthest bank (u_bank0, about 150 um away).
#
# The egress ports run straight to the top's pins beside this engine's east
# edge. They take the top's 533 ps plus 40 ps for its port buffers and that
# short route.
#
# rst_n comes straight from the top's reset stretch flop and fans out to
# every register here, so the outside part is cut to 30 % to leave room for
# the reset tree.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# drain from the banks
set drain_inputs [get_ports {drn?_valid drn?_data* drn?_last}]
set_input_delay  {*}$outside -max $partition_budget $drain_inputs
set_input_delay  {*}$outside -min 0                 $drain_inputs
set_output_delay {*}$outside -max $partition_budget [get_ports drn?_credit]
set_output_delay {*}$outside -min 0                 [get_ports drn?_credit]

# egress
set_output_delay {*}$outside -max $egress_budget [get_ports {mem?_valid mem?_data*}]
set_output_delay {*}$outside -min 0              [get_ports {mem?_valid mem?_data*}]
set_input_delay  {*}$outside -max $egress_budget [get_ports mem?_ready]
set_input_delay  {*}$outside -min 0              [get_ports mem?_ready]

# descriptor writes and status
set_input_delay  {*}$outside -max $partition_budget [get_ports kdt_*]
set_input_delay  {*}$outside -min 0                 [get_ports kdt_*]
set_output_delay {*}$outside -max $partition_budget [get_ports stat_*]
set_output_delay {*}$outside -min 0                 [get_ports stat_*]

# reset
set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0             [get_ports rst_n]

# test
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -max $partition_budget $test_inputs
set_input_delay  {*}$outside -min 0                 $test_inputs
set_output_delay {*}$outside -max $partition_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0                 [get_ports scan_out*]
