# ----------------------------------------------------------------------------
# ruo_bank_mbist.sdc
# Bucket bank constraints, memory BIST mode
# ----------------------------------------------------------------------------

set period            1066.6
set partition_budget  [expr {0.60 * $period}]
set reset_budget      [expr {0.30 * $period}]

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

# No shift while the BIST runs.
set_case_analysis 0 [get_ports scan_en]

# The collars see bist_sel only through the flop that samples the port,
# behind its port buffer, reset gate and any hold buffers, so the select
# value is held on that flop's output (QN carries it inverted). The search
# goes six cells deep and stops the constraints if it finds no flop.
set bist_select 1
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
        # Collar select held at the BIST value.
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

# Every bank output leaves a flop and every input enters one behind at most a
# short decode. Each side keeps 40 % of the period for its own clock-to-output
# or setup, which leaves 20 % (213 ps) for the top's route between a bank and
# the apply engine or the ingress. The farthest pair (u_bank0 to u_apply)
# spans about 150 um, so the budget holds in every bank placement.
#
# rst_n comes straight from the top's reset stretch flop and fans out to
# every register here, so the outside part is cut to 30 % to leave room for
# the reset tree.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ingress
set enqueue_inputs [get_ports {enq_valid* enq_data* enq_bucket*}]
set_input_delay  {*}$outside -max $partition_budget $enqueue_inputs
set_input_delay  {*}$outside -min 0                 $enqueue_inputs
set_output_delay {*}$outside -max $partition_budget [get_ports enq_credit*]
set_output_delay {*}$outside -min 0                 [get_ports enq_credit*]

# drain to the apply engine
set drain_outputs [get_ports {drn_valid drn_data* drn_last}]
set_output_delay {*}$outside -max $partition_budget $drain_outputs
set_output_delay {*}$outside -min 0                 $drain_outputs
set_input_delay  {*}$outside -max $partition_budget [get_ports drn_credit]
set_input_delay  {*}$outside -min 0                 [get_ports drn_credit]

# configuration, BIST and status
set control_inputs [get_ports {cfg_* bist_sel bist_start bist_clear}]
set_input_delay  {*}$outside -max $partition_budget $control_inputs
set_input_delay  {*}$outside -min 0                 $control_inputs
set status_outputs [get_ports {bist_done bist_fail* stat_idle}]
set_output_delay {*}$outside -max $partition_budget $status_outputs
set_output_delay {*}$outside -min 0                 $status_outputs

# reset
set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0             [get_ports rst_n]

# test
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -max $partition_budget $test_inputs
set_input_delay  {*}$outside -min 0                 $test_inputs
set_output_delay {*}$outside -max $partition_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0                 [get_ports scan_out*]
