# ----------------------------------------------------------------------------
# ruo_bank_func.sdc
# Bank closure budgets for the budget check case
# ----------------------------------------------------------------------------
#
# Port delays on core_clk count from the clock at u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK.
# Its arrival after clk (early:late) is 281.40:330.85 ps at slow and 150.20:175.60 ps at fast.
#
current_design ruo_bank
create_clock -name core_clk -period 1066.6000 [get_ports {clk}]
set_clock_uncertainty -setup 32.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_load -pin_load 8.0000 [get_ports {drn_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500

set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {enq_valid}]
set_input_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {enq_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {enq_data[0]}]
set_input_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {enq_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 319.9800 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {drn_valid}]
set_output_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {drn_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {drn_data[0]}]
set_output_delay 639.9600 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_enqueue.g_entry[0].stored[3]$_DFF_P_/CLK}] [get_ports {drn_data[0]}]
