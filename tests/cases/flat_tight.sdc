# ----------------------------------------------------------------------------
# flat_tight.sdc
# Flat timing case constraints that fail setup
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40 [get_ports clk]
set_input_delay 30 -clock core_clk [get_ports in]
set_output_delay 30 -clock core_clk [get_ports out]
