# Clock trees, ring tree matched to the line tree, setup and hold repair in both modes

source flow/common.tcl
stage_input 5_grt
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
source flow/tree.tcl
source flow/hold.tcl

# Hold cells from placement
# Setup repair on ideal clocks also pads hold at the SRAM inputs. Those cells are taken out here,
# and hold is repaired on the built trees below.
set early {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend early [sta::db_to_sta_inst $inst]
    }
}
puts "hold: [llength $early] cells from placement taken out"
if {[llength $early]} {
    remove_buffers {*}$early
}

# SRAM advance
# The SRAMs' clock pins are built ahead of their interface registers. Their inputs have
# negative setup, so this helps hold there and costs the read path the same time.
set macro_clocks {}
foreach pin [all_registers -clock clk_line -clock_pins] {
    if {[is_macro_pin $pin]} {
        lappend macro_clocks $pin
    }
}
set_clock_latency -[expr {$::env(CTS_MACRO_ADVANCE)}] $macro_clocks

# Trees
# The kit's fanout limit of 8 binds clock nets too, so the leaves hold eight sinks at most.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$layout_cts_options
unset_clock_latency $macro_clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree clk_line
report_tree clk_ring

# Ring tree insertion
# In shift mode clk_scan drives both trees, so the ring tree gets delay cells at its root until
# its mean insertion delay is within CTS_RING_MATCH of the line tree's.
set ring_mux [get_cells -hierarchical u_clk_ring_mux.u_cell]
if {![llength $ring_mux]} {
    error "cts: no clk_ring mux"
}
for {set step 0} {$step < 16} {incr step} {
    set line [tree_mean clk_line]
    set ring [tree_mean clk_ring]
    puts [format "clock insertion: clk_line %.3f ns, clk_ring %.3f ns" $line $ring]
    if {$line - $ring <= $::env(CTS_RING_MATCH)} {
        break
    }
    set root_net [get_nets -of_objects [get_pins [get_full_name $ring_mux]/X]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $root_net] \
        -buffer_name ring_tree_delay -net_name ring_tree_delay
    estimate_parasitics -placement
}
report_tree clk_ring

# Port budgets follow the tree
read_modes
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

# Hold
# SRAM data, mask and address nets get one delay cell each in front of the macros, with
# CTS_MACRO_HOLD_MARGIN in hand, before repair pads what is left.
set before [instance_names]
lassign [pad_macro_inputs $::env(CTS_MACRO_HOLD_MARGIN) sg13g2_dlygate4sd3_1] misses pads
detailed_placement
estimate_parasitics -placement
set misses [dict merge [hold_misses $::env(CTS_HOLD_MARGIN)] $misses]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
record_hold_cells $before $pads $misses
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
        puts "clock report $mode $corner"
        report_clock_latency -scenes ${mode}_$corner
    }
}
set_mode func
report_tree clk_line
report_tree clk_ring
report_design_area
report_scenes

stage_output 6_cts
