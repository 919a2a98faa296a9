# Placement with scan chains, repair and timing

source flow/common.tcl
stage_input 3_pdn
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# Regions
# Every macro pin tied to a constant gets its own tie cell, which then stays in the channel.
source $::env(FLOW_OUT)/floorplan_geometry.tcl
source flow/regions.tcl
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
create_channel_fences
create_unit_regions
set interface_flops [place_interface_flops $::env(PLACE_PIN_SLACK) $::env(PLACE_PIN_ROWS)]

# First global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io
foreach inst $interface_flops {
    $inst setPlacementStatus PLACED
}

# Spare cells
# They join the scan chains and the reset and scan enable trees built below.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source flow/spares.tcl
}

# Scan chains
source flow/scan_stitch.tcl

# Port buffers
# Ports under case analysis get no buffer from buffer_ports, so scan_en and test_mode get theirs here.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    set port_buffer($port) [insert_buffer -buffer_cell sg13g2_buf_8 -net $port \
        -buffer_name ${port}_input -net_name ${port}_input]
}

# Trees for the resets and scan enable
# Left to slew repair, these nets became chains of some 40 buffers. Each gets a tree instead, with
# at most eight loads a buffer, and its cells are kept from the repairs that follow.
source flow/buffer_tree.tcl
set tree_fanout $::env(TREE_FANOUT)
build_buffer_tree [get_full_name $port_buffer(scan_en)]/X scan_en_tree $tree_fanout sg13g2_buf_4 sg13g2_buf_8
build_buffer_tree u_rst_line_sync.u_bypass/X reset_line_tree $tree_fanout sg13g2_buf_4 sg13g2_buf_8
build_buffer_tree u_rst_ring_sync.u_bypass/X reset_ring_tree $tree_fanout sg13g2_buf_4 sg13g2_buf_8

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io -incremental
estimate_parasitics -placement
repair_design -case_ports
keep_buffer_trees {scan_en_tree reset_line_tree reset_ring_tree}
keep_channel_cells
detailed_placement

# Timing repair
# Repair may strip buffers and then take its steps back whole when the full timing after its
# last step reads worse than its first, which can leave long nets without their buffers. Slew
# and load repair therefore follows each round, and a second round starts from the first.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
    estimate_parasitics -placement
    repair_design -case_ports
    keep_channel_cells
    detailed_placement
}
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

stage_output 4_place
