# Fill, global and detailed route, parasitics and timing

set flow_corners {slow fast}
source flow/common.tcl
stage_input 6_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
route_adjustments

# Fill
# Fill cells only, because the kit's decap cells break Metal1 spacing next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Routes
global_route -congestion_report_file $::env(FLOW_OUT)/7_route_congestion.rpt
repair_antennas
check_placement
detailed_route -output_drc $::env(FLOW_OUT)/7_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1

# Timing on extracted wires
stage_output 7_route
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
