# hearnet, scan shift mode (test_mode = 1, scan_en = 1)

# Clocks
# clk_scan reaches both trees through the two clock muxes.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Test clocking: clk_scan drives both trees and the resets bypass their synchronisers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_line clk_ring clk_scan}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_* sb_* coef_ready ring_in_* scan_en test_mode scan_in[*]}]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# Every port
# The resets bypass their synchronisers under test_mode, so here they are ordinary inputs.
set data_inputs [get_ports {rst_* sb_* coef_ready ring_in_* scan_in[*]}]
set_input_delay {*}$scan -max 10.0 $data_inputs
set_input_delay {*}$scan -min 0.0 $data_inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]
