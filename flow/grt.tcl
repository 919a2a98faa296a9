# Global route and congestion by channel end

source flow/common.tcl
stage_input 4_place
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

route_adjustments

global_route -congestion_report_file $::env(FLOW_OUT)/5_grt_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}

stage_output 5_grt
