# ----------------------------------------------------------------------------
# ruo_top_shift.sdc
# Engine top constraints, scan shift mode
# ----------------------------------------------------------------------------

set period       5000
set scan_budget  2500

# ============================================================================
# Clocks
# ============================================================================

# scan_en is free here, so the divider's gate passes every edge and the
# register interface shifts on scan_clk as well.
create_clock -name scan_clk -period $period [get_ports clk]

# axi_clk_out forwards the scan clock through the divider's gate. It is a
# clock at the pin, as in function mode, and the tester does not strobe it.
# Timed as a data output against the 2.5 ns strobe, its rising edge would
# have to come after the registers' mean arrival and its falling edge no
# later than that, which no clock high for half its period can meet once
# the uncertainty is added.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set axi_clock_pin [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axi_clk_out -source $axi_clock_pin -master_clock scan_clk \
  -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Test mode on, which holds both synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Egress zeros
# ============================================================================

# Bits 127:104 of an egress word are always zero. The apply engine ties them
# low, which its timing view cannot show, so they are held here to keep the
# ports from reading as unconstrained.
foreach lane {0 1} {
  for {set bit 104} {$bit < 128} {incr bit} {
    # Constant egress bit, tied low inside the apply engine.
    set_case_analysis 0 [get_pins "u_apply/mem${lane}_data\[$bit\]"]
  }
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The tester drives and samples every other port with the scan timing,
# scan_en included.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max $scan_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0            [all_inputs -no_clocks]
set data_outputs [get_ports -filter "direction == output && name != axi_clk_out" *]
set_output_delay {*}$outside -max $scan_budget $data_outputs
set_output_delay {*}$outside -min 0            $data_outputs
