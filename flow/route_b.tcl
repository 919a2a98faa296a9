# Hear-Net B global and detailed route, antennas, decap and fill, and timing on extracted wires

source flow/common.tcl
stage_input 6_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
source $::env(FLOW_OUT)/floorplan_geometry.tcl
source flow/regions.tcl
find_channel_groups
source flow/tree.tcl
source flow/hold.tcl
start_hold_list 7_route $::env(FLOW_OUT)/6_cts_hold_cells.tsv

# Global route
route_adjustments
global_route -congestion_report_file $::env(FLOW_OUT)/7_route_congestion.rpt -verbose
read_modes
estimate_parasitics -global_routing
set misses [hold_misses $::env(B_ROUTE_HOLD_MARGIN)]
set before [instance_names]

# Repair on global routes
# Routed wires read slower than the placement's estimates on the long buses out of the
# channels, so load, slew and setup are repaired once more on the global routes. Setup repair
# also pads hold, and those cells go beside their loads before the routes are updated.
global_route -start_incremental
repair_design -slew_margin $::env(CTS_DESIGN_MARGIN) -cap_margin $::env(CTS_DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
record_hold_cells $before {} $misses
move_hold_cells
keep_channel_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/7_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas
# Ratios are kept 30% under the rule, because the detailed wires differ from the global routes.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Detailed route
detailed_route -output_drc $::env(FLOW_OUT)/7_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1

# Repair on extracted wires
# Sign-off extracts the slow corner with the upper and the fast corner with the lower RC, about
# 11% from the nominal extraction here. In run 25 that cost 0.30 ns of setup and 0.07 ns of hold,
# so both checks keep a margin.
set misses [hold_misses $::env(B_ROUTE_HOLD_MARGIN)]
set before [instance_names]
# Cells added here stay where the repair puts them, which can be far from their load, so the
# weakest buffers and the delay cells are barred from this repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_routed $::env(ROUTE_SETUP_MARGIN) $::env(B_ROUTE_HOLD_MARGIN) $::env(CTS_DESIGN_MARGIN)
record_hold_cells $before {} $misses

# Slew and load on the routed wires
# The routed repair mends only what breaks a bare limit, so nets that kept less than the margin
# stayed as they were: delay cells and weak buffers left by hold repair in front of SRAM pins,
# and long nets out of flops (run 33 signed off at 0.594 ns of 0.595 and 299 fF of 300). They
# are repaired once more on the extracted wires and routed again, and hold is then checked again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$layout_extract_options
set before [instance_names]
global_route -start_incremental
repair_design -slew_margin $::env(CTS_DESIGN_MARGIN) -cap_margin $::env(CTS_DESIGN_MARGIN)
keep_channel_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/7_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$layout_extract_options
set misses [hold_misses $::env(B_ROUTE_HOLD_MARGIN)]
repair_routed $::env(ROUTE_SETUP_MARGIN) $::env(B_ROUTE_HOLD_MARGIN) $::env(CTS_DESIGN_MARGIN)
record_hold_cells $before {} $misses

# Slew and load once more
# The last routed repair pads hold in front of SRAM pins with buffers that can break the slew limit
# there (0.70 ns of 0.60 at u_capture.u_hist2.u_mem/A_ADDR[0] in run 47), so slew and load are
# repaired again before the decap cells. The router then runs with both.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$layout_extract_options
global_route -start_incremental
repair_design -slew_margin $::env(CTS_DESIGN_MARGIN) -cap_margin $::env(CTS_DESIGN_MARGIN)
keep_channel_cells
detailed_placement
global_route -end_incremental
record_hold_cells [instance_names] {} {}

# Decap and fill
# Decap cells take every gap in the rows that one fits once the last repair has placed its cells,
# and fill cells the gaps narrower than a decap. The router then runs once more with them in
# place, since decaps placed behind the router break Metal1 spacing (M1.b) beside some cells.
filler_placement [concat [dict keys $::env(B_DECAP_CELLS)] {sg13g2_fill_2 sg13g2_fill_1}]
supply_connections
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::env(B_DECAP_CELLS) [$master getName]]} {
        dict incr decaps [$master getName]
    }
}
set total_count 0
set total_area 0.0
set total_cap 0.0
dict for {name count} $decaps {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    set cap [expr {$count * [dict get $::env(B_DECAP_CELLS) $name]}]
    puts [format "decap: %-14s %7d cells %11.1f um2 %9.1f pF" $name $count $area [expr {$cap / 1000.0}]]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    set total_cap [expr {$total_cap + $cap}]
}
puts [format "decap: %-14s %7d cells %11.1f um2 %9.1f pF" all $total_count $total_area [expr {$total_cap / 1000.0}]]
detailed_route -output_drc $::env(FLOW_OUT)/7_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
check_placement

# The DEF is written before extraction, which drops the router's patches.
stage_output 7_route

# Checks and timing on extracted wires
check_antennas
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$layout_extract_options
report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
