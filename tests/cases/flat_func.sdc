# ----------------------------------------------------------------------------
# flat_func.sdc
# Flat timing case constraints that are met
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 300 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 50 -clock core_clk [get_ports in]
set_output_delay 50 -clock core_clk [get_ports out]
