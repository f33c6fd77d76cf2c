# ----------------------------------------------------------------------------
# ruo_top_mbist.sdc
# Engine top constraints, memory BIST mode
# ----------------------------------------------------------------------------

set period         1066.6
set ingress_budget 480
set egress_budget  533
set axi_budget     850
set test_budget    [expr {0.20 * $period}]
set reset_bound    $period

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $period [get_ports clk]

# The register clock is the divider's clock gate output. The gate passes
# every second high phase of clk, so the clock rises at core edges 1, 5, 9
# and is high for a quarter of its period. The divider's gate is the only
# clock gate of the top's own logic.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set axi_clock_pin [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
  -edges {1 2 5} $axi_clock_pin

# The AXI master takes its clock from axi_clk_out, and the AXI port delays
# count from that pin.
create_generated_clock -name axi_clk_out -source $axi_clock_pin -master_clock axi_clk \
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

# No shift while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
# Test mode off, so the reset synchronizers and the divider work as in the field.
set_case_analysis 0 [get_ports scan_mode]

# Each bank's collars follow its bist_sel pin, which the sequencer drives.
foreach bank [get_cells -filter "ref_name == ruo_bank" *] {
  # Collar select held at the BIST value.
  set_case_analysis 1 [get_pins [get_full_name $bank]/bist_sel]
}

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ingress
set_input_delay  {*}$outside -max $ingress_budget [get_ports {rx_valid rx_data*}]
set_input_delay  {*}$outside -min 0               [get_ports {rx_valid rx_data*}]
set_output_delay {*}$outside -max $ingress_budget [get_ports rx_ready]
set_output_delay {*}$outside -min 0               [get_ports rx_ready]

# egress
set_input_delay  {*}$outside -max $egress_budget [get_ports mem?_ready]
set_input_delay  {*}$outside -min 0              [get_ports mem?_ready]
set_output_delay {*}$outside -max $egress_budget [get_ports {mem?_valid mem?_data*}]
set_output_delay {*}$outside -min 0              [get_ports {mem?_valid mem?_data*}]

# register interface, against the forwarded clock
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  -clock axi_clk_out -max $axi_budget $axi_inputs
set_input_delay  -clock axi_clk_out -min 0           $axi_inputs
set_output_delay -clock axi_clk_out -max $axi_budget $axi_outputs
set_output_delay -clock axi_clk_out -min 0           $axi_outputs

# The five handshake outputs also pass a gate from axi_port_open, a flop on
# core_clk that keeps them known through a reset. The gate closes only while
# axi_rst_n holds the master in reset, and opens at an edge before which
# the slave's handshake flops all held 0, so a pin first rises at an edge of
# the register clock and is sampled at the next one. The path gets the two
# core cycles of the register clock, and two RTL assertions check both
# conditions in every simulation, except between a scan test and the joint
# reset after it, where the ports are undefined.
set port_gate       [get_cells -hierarchical -filter "ref_name =~ *DF*" *axi_port_open*]
set gated_handshake [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_multicycle_path -setup -start 2 -from $port_gate -to $gated_handshake
set_multicycle_path -hold -start 1  -from $port_gate -to $gated_handshake

# Test ports carry no data outside shift. They run straight to the
# partitions, whose own budgets leave 40 % of the period inside, so the
# outside part is cut to 20 % to leave the top's route its share.
set_input_delay  {*}$outside -max $test_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Both resets are asynchronous at their pins and enter through ruo_sync, so
# only a bound on the route to the first stage is kept.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
