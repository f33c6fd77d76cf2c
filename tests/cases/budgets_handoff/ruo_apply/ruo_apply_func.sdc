# ----------------------------------------------------------------------------
# ruo_apply_func.sdc
# Apply engine closure budgets for the budget check case
# ----------------------------------------------------------------------------
#
# Port delays on core_clk count from the clock at u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK.
# Its arrival after clk (early:late) is 268.10:314.70 ps at slow and 144.90:168.30 ps at fast.
#
current_design ruo_apply
create_clock -name core_clk -period 1066.6000 [get_ports {clk}]
set_clock_uncertainty -setup 32.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_load -pin_load 8.0000 [get_ports {mem0_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500

set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {drn0_data[0]}]
set_input_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {drn0_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {kdt_we}]
set_input_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {kdt_we}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 319.9800 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {drn0_credit}]
set_output_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {drn0_credit}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {mem0_data[0]}]
set_output_delay 573.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_kdt.g_entry[2].fields[7]$_DFF_P_/CLK}] [get_ports {mem0_data[0]}]
