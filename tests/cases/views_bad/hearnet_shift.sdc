# Scan shift mode of the reduced block
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk_scan -max 10.0 [get_ports {sb_* coef_ready}]
set_output_delay -clock clk_scan -max 10.0 [all_outputs]
