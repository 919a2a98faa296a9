# Hear-Net B clock trees: channel and gate subtrees first, then the tree builder, the ring
# tree matched to the line tree, setup and hold repair in both modes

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
source flow/buffer_tree.tcl
source flow/channel_clock.tcl
source flow/clock_balance.tcl
find_channel_groups

# Hold cells from placement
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

# Channel and gate subtrees
# The SRAMs take their advance from the channel subtrees, so no latency is given to the tree builder.
build_channel_clock_trees 8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 $::env(CTS_MACRO_LEAF_CELL)
build_gate_trees $::env(B_CTS_GATE_LOADS) 8 sg13g2_buf_8 sg13g2_buf_16
detailed_placement

# Trees
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $::env(B_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none {*}$layout_cts_options \
    {*}$::env(B_CTS_OPTIONS)

# The builder pads some channel leaves with buffers of its own, which it places outside the
# channel. A buffer joins its channel only once all its loads have, so this takes three passes.
for {set pass 0} {$pass < 3} {incr pass} {
    keep_clock_leaves clkbuf_
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree clk_line
report_tree clk_ring

# Late branches shortened, registers and SRAM clock pins evened out under the latest register
balance_clock clk_line $::env(B_CTS_BALANCE_SKEW) sg13g2_buf_8 3 8 $::env(B_CTS_BALANCE_CEILING) 300
detailed_placement
estimate_parasitics -placement

# SRAMs far under the floor
# A channel subtree can bring an SRAM's clock pin so early that no size of its leaf reaches the
# floor. The leaf then gets clock buffers in front of its input, one at a time, each adding about
# 0.1 ns, until the pin is within B_CTS_SRAM_LATE of the floor. A buffer in front of the SRAM pin
# itself added 0.96 ns with sg13g2_buf_2 (layout run 62) and, with sg13g2_buf_16 in front of four
# SRAMs, raised the fourteen SRAMs' mean by 0.17 ns (run 63), where hold cells at the SRAM inputs
# grew from 1.30% to 1.90% of the standard-cell area.
if {[info exists ::env(B_CTS_SRAM_LATE)] && $::env(B_CTS_SRAM_LATE) ne ""} {
    set floor [expr {[latest_register clk_line] - $::env(B_CTS_BALANCE_SKEW)}]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    for {set pass 0} {$pass < 3} {incr pass} {
        set late 0
        foreach pin [all_registers -clock clk_line -clock_pins] {
            set arrival [pin_arrival $pin]
            if {![is_macro_pin $pin] || $arrival eq "" || $arrival >= $floor - $::env(B_CTS_SRAM_LATE)} {
                continue
            }
            set leaf [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
            set box [$leaf getBBox]
            set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::db_to_sta_pin [$leaf findITerm A]]] \
                -location $place -buffer_name clkbuf_sram_late -net_name clkbuf_sram_late
            puts [format "clock balance: %s at %.3f ns, %.3f ns under the floor, its leaf behind one more buffer" \
                [get_full_name $pin] $arrival [expr {$floor - $arrival}]]
            incr late
        }
        if {!$late} {
            break
        }
        keep_clock_leaves clkbuf_sram_late
        detailed_placement
        estimate_parasitics -placement
    }
    report_tree clk_line
}

# Ring tree insertion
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

# Each delay cell moves the ring tree by about 0.6 ns, so the loop can stop just inside the match,
# and the line tree still grows in the repairs that follow (0.342 ns routed in release 2.1's
# layout run 61). Smaller delay cells then bring the ring tree nearer the middle.
if {[info exists ::env(B_CTS_RING_CENTRE)] && $::env(B_CTS_RING_CENTRE) ne ""} {
    for {set step 0} {$step < 4} {incr step} {
        set line [tree_mean clk_line]
        set ring [tree_mean clk_ring]
        if {$line - $ring <= $::env(B_CTS_RING_CENTRE)} {
            break
        }
        set root_net [get_nets -of_objects [get_pins [get_full_name $ring_mux]/X]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name $root_net] \
            -buffer_name ring_tree_delay -net_name ring_tree_delay
        estimate_parasitics -placement
        puts [format "clock insertion: clk_line %.3f ns, clk_ring %.3f ns, a smaller delay cell added" \
            [tree_mean clk_line] [tree_mean clk_ring]]
    }
}
report_tree clk_ring

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate enables
copy_failing_enables 3 300
detailed_placement
estimate_parasitics -placement

# Setup repair
set early_misses [hold_misses $::env(CTS_HOLD_MARGIN) func_slow]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
keep_channel_cells
detailed_placement

# Both modes at both corners
read_modes
estimate_parasitics -placement

# Hold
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
estimate_parasitics -placement
repair_design -slew_margin $::env(CTS_DESIGN_MARGIN) -cap_margin $::env(CTS_DESIGN_MARGIN)
keep_channel_cells
detailed_placement
check_placement
record_hold_cells [instance_names] {} {}

# Trunk rule
# Every clk_line net that drives only clock buffers and clock gates, from the clock mux down to the
# last buffers above the registers and SRAMs, is routed at twice the default width and spacing, as
# the plan asks. In run 57 that took 0.022 ns off the routed insertion and 0.019 ns off the skew
# with the SRAMs against run 55.
proc trunk_nets {root_net} {
    set queue [list $root_net]
    set trunk {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set only_tree 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } else {
                set only_tree 0
            }
        }
        if {$only_tree} {
            lappend trunk $net
        }
    }
    return $trunk
}
set mux_out [[sta::sta_to_db_inst [get_cells -hierarchical u_clk_line_mux.u_cell]] findITerm X]
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk [trunk_nets [$mux_out getNet]]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk rule: [llength $trunk] clk_line nets at double width and spacing"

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
