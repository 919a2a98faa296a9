# Clock trees, ring tree matched to the line tree, setup and hold repair in both modes

source flow/common.tcl
stage_input 5_grt
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
source flow/tree.tcl
source flow/hold.tcl
source $::env(FLOW_OUT)/floorplan_geometry.tcl
source flow/regions.tcl
find_channel_groups

# Hold cells from placement
# Setup repair also pads hold where it can, on ideal clocks too. The cells of placement are taken
# out here, and those added from here on are named by cause below.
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
start_hold_list 6_cts
set before [instance_names]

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
# Clock nets keep the default width and spacing, because the channel ends have no tracks to spare.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none {*}$layout_cts_options
unset_clock_latency $macro_clocks

# SRAM clock leaves
# The tree builds the advance longer than asked (0.42 ns at sign-off's slow extraction in run 37),
# which with the late end of the register tree put the skew with SRAMs over 0.6 ns. Each SRAM has
# a leaf buffer of its own, and a weaker one in the same place takes part of the advance back.
if {$::env(CTS_MACRO_LEAF_CELL) ne ""} {
    foreach pin $macro_clocks {
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] != 2} {
            error "cts: [get_full_name $pin] shares its leaf net"
        }
        replace_cell $leaf $::env(CTS_MACRO_LEAF_CELL)
    }
}
keep_clock_leaves clkbuf_
detailed_placement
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate enables
# Enable logic that was placed far from its gate is copied beside it, because repair does not
# move logic across the die.
copy_failing_enables 3 300
detailed_placement
estimate_parasitics -placement

# Setup repair
# Only func at the slow corner binds setup, since every shift path has most of 40 ns, so repair
# runs before the other scenes are read.
set early_misses [hold_misses $::env(CTS_HOLD_MARGIN) func_slow]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
keep_channel_cells
detailed_placement

# Both modes at both corners
read_modes
estimate_parasitics -placement

# Hold
# SRAM data, mask and address nets get one delay cell each in front of the macros, with
# CTS_MACRO_HOLD_MARGIN in hand, before repair pads what is left.
lassign [pad_macro_inputs $::env(CTS_MACRO_HOLD_MARGIN) sg13g2_dlygate4sd3_1] misses pads
keep_channel_cells
detailed_placement
estimate_parasitics -placement
set misses [merge_misses $early_misses $misses [hold_misses $::env(CTS_HOLD_MARGIN)]]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
record_hold_cells $before $pads $misses
move_hold_cells
keep_channel_cells
detailed_placement

# Slew and load
# Hold cells are weak drivers, so slew and load are repaired once more behind them. The margins
# cover sign-off's slow corner, which extracts about 11% more capacitance than the estimates.
estimate_parasitics -placement
repair_design -slew_margin $::env(CTS_DESIGN_MARGIN) -cap_margin $::env(CTS_DESIGN_MARGIN)
keep_channel_cells
detailed_placement
check_placement

# The list gives the hold cells as the stage leaves them, after slew repair has resized some.
record_hold_cells [instance_names] {} {}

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
