# ----------------------------------------------------------------------------
# flat_query.sdc
# Flat timing case with a query on the top's own cells
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 300 [get_ports clk]

# On the top alone this finds the forwarding buffer. Flat, it would also
# find the buffer inside each partition.
set forward_buffer [get_cells -hierarchical -filter "ref_name =~ BUFx2*" *]
create_generated_clock -name forwarded_clk -source [get_pins -of_objects $forward_buffer -filter "direction == output"] \
  -divide_by 1 [get_ports clk_out]

set_input_delay 50 -clock core_clk [get_ports in]
set_output_delay 50 -clock core_clk [get_ports out]
