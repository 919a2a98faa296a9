# Clock trees built on a global route and timed on placement wires, without repair, to judge a
# floorplan. Nothing is written back.

source flow/common.tcl
stage_input 5_grt
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
source flow/tree.tcl
source $::env(FLOW_OUT)/floorplan_geometry.tcl
source flow/regions.tcl
find_channel_groups

# Trees
# With CTS_CHANNEL_TREES at 1 each channel gets its own subtree first and the SRAMs take their
# advance from it. Otherwise the trees are built as release 1.0's clock tree stage builds them, the
# SRAM advance given to the tree builder as latency and each SRAM's leaf sized down after.
# CTS_EXTRA_OPTIONS adds options of the tree builder.
set extra [expr {[info exists ::env(CTS_EXTRA_OPTIONS)] ? $::env(CTS_EXTRA_OPTIONS) : ""}]
set channel_trees [expr {[info exists ::env(CTS_CHANNEL_TREES)] && $::env(CTS_CHANNEL_TREES)}]
set macro_clocks {}
foreach pin [all_registers -clock clk_line -clock_pins] {
    if {[is_macro_pin $pin]} {
        lappend macro_clocks $pin
    }
}
if {$channel_trees} {
    source flow/buffer_tree.tcl
    source flow/channel_clock.tcl
    build_channel_clock_trees 8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 $::env(CTS_MACRO_LEAF_CELL)
    detailed_placement
} else {
    set_clock_latency -[expr {$::env(CTS_MACRO_ADVANCE)}] $macro_clocks
}
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none {*}$layout_cts_options {*}$extra
if {!$channel_trees} {
    unset_clock_latency $macro_clocks
    foreach pin $macro_clocks {
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        replace_cell $leaf $::env(CTS_MACRO_LEAF_CELL)
    }
}
keep_clock_leaves clkbuf_
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree clk_line
report_tree clk_ring
