# ----------------------------------------------------------------------------
# ruo_bank_func.sdc
# Bucket bank constraints, function mode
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

# The SRAM has a typical view only, so its own arcs carry 10 % each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================

# No shift in function mode.
set_case_analysis 0 [get_ports scan_en]

# The collars see bist_sel only through the flop that samples the port,
# behind its port buffer, reset gate and any hold buffers, so the select
# value is held on that flop's output (QN carries it inverted). The search
# goes six cells deep and stops the constraints if it finds no flop.
set bist_select 0
set frontier [get_pins -of_objects [get_nets bist_sel] -filter "direction == input"]
set held 0
for {set depth 0} {$depth < 6} {incr depth} {
  set next {}
  foreach pin $frontier {
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[string match *DF* [get_property $cell ref_name]]} {
      foreach output $outputs {
        set value [expr {[get_property $output lib_pin_name] eq "QN" ? !$bist_select : $bist_select}]
        # Collar select held at the function value.
        set_case_analysis $value $output
        incr held
      }
      continue
    }
    foreach output $outputs {
      lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    }
  }
  set frontier $next
}
if {$held == 0} {
  error "no flop samples bist_sel within six cells"
}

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
# outputs and the apply engine's drain inputs share one period between the
# bank's clock-to-output, the top's route and the engine's setup, so their
# maxima are set together. rst_n fans out to every register here and keeps
# most of the period for the reset tree.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc port_budget {direction ports max min} {
  global outside
  set_${direction}_delay {*}$outside -max $max [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}

# ingress
port_budget input  enq_bucket*              600   -5
port_budget input  enq_valid*               580    5
port_budget input  enq_data*                545  -10
port_budget output enq_credit*              485  -10

# drain to the apply engine
port_budget output drn_data*                725  -20
port_budget output drn_valid                745   20
port_budget output drn_last                 775  -10
port_budget input  drn_credit               520    5

# configuration, BIST and status
port_budget input  cfg_age_limit*           625    0
port_budget input  cfg_drain_all            605   20
port_budget input  cfg_low_water*           635    0
port_budget input  bist_sel                 565   15
port_budget input  bist_start               555   -5
port_budget input  bist_clear               590   -5
port_budget output bist_done                505   -5
port_budget output bist_fail*               510  -10
port_budget output stat_idle                500   -5

# reset
port_budget input  rst_n                    415   55

# test
port_budget input  scan_en                  595   25
port_budget input  scan_mode                595    0
port_budget input  scan_in*                 730    0
port_budget output scan_out*                655   30
