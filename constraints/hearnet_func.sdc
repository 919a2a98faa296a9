# hearnet, functional mode (test_mode = 0, scan_en = 0)

# Clocks
create_clock -name clk_line -period 6.51 [get_ports clk_line]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Functional clocking: both trees take their own clock through the muxes.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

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
set line [at_mean_arrival clk_line]
set ring [at_mean_arrival clk_ring]

# Subband input
set_input_delay {*}$line -max 2.6 [get_ports {sb_valid sb_block_start sb_index[*] sb_data[*]}]
set_input_delay {*}$line -min 0.0 [get_ports {sb_valid sb_block_start sb_index[*] sb_data[*]}]

# Coefficient port
set_input_delay {*}$line -max 3.4 [get_ports coef_ready]
set_input_delay {*}$line -min 0.0 [get_ports coef_ready]
set_output_delay {*}$line -max 3.4 [get_ports {coef_valid coef_addr[*] coef_data[*] coef_cmd[*]}]
set_output_delay {*}$line -min 0.0 [get_ports {coef_valid coef_addr[*] coef_data[*] coef_cmd[*]}]

# Scan ports
# They carry no data while scan_en is low and the specification gives them no budget in this
# mode, so they are bounded like asynchronous ports, with no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Register ring
set_input_delay {*}$ring -max 18.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Resets
# Both resets assert asynchronously and are released through hn_reset_sync, so they get a
# bound in place of an input delay, and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_line_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_line_n rst_ring_n}]

# Crossings between clk_line and clk_ring
# The clocks are asynchronous. Every path between them ends in a two-stage synchroniser or carries
# data held stable until a synchronised toggle qualifies it, so setup is bounded to 6.0 ns of data
# path and hold has no meaning.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_ring]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_line]
