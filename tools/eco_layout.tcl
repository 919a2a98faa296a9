# Functional ECO commands of the layout tool, sourced by flow/eco.tcl
# Functional ECO on a routed design. follow_edits opens a session of edits before them, and after
# them places the changed cells, routes the touched nets globally and in detail, and extracts.
proc eco_open_edits {} {
    follow_edits
}

proc eco_route_edits {} {
    set result [follow_edits -detailed \
        -route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $::env(FLOW_OUT)/7_route_drc.rpt] \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]]
    global_route -end_incremental
    puts "eco: routed edits $result"
}
