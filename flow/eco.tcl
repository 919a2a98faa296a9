# Functional ECO on the routed database of the release it starts from

source flow/common.tcl
source $::env(ECO_TOOL_TCL)
read_db $::env(ECO_START)
layout_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
    sg13g2_buf_1 sg13g2_buf_2}
source flow/hold.tcl
start_hold_list 7_route $::env(ECO_HOLD_LIST)
set block [ord::get_db_block]
set start_cells [instance_names]

# Start cells stay
# Every cell of the start database is fixed and kept from repair, so that only the new cells
# are placed and sized. Fillers go, and come back around the new cells at the end.
remove_fillers
foreach inst [$block getInsts] {
    $inst setPlacementStatus FIRM
}
eco_open_edits

# Tree leaves
# A new register takes its clock and reset from the leaf net of the existing buffer tree whose
# nearest sink lies closest, so that no tree cell is added or moved.
proc eco_connect_leaf {root pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {\\[ [ \\] ]} [lindex [split $pin_name /] 0]]]
    set location [$inst getLocation]
    set best ""
    set best_distance 1e12
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend queue [[$load findITerm X] getNet]
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        foreach iterm [$net getITerms] {
            set here [[$iterm getInst] getLocation]
            set distance [expr {abs([lindex $here 0] - [lindex $location 0]) + abs([lindex $here 1] - [lindex $location 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    connect_pin [$best getName] $pin_name
    puts "eco: $pin_name on [$best getName], nearest sink [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Scan
# A new scan flop goes between two neighbours of one chain and shares the scan enable of the first.
proc eco_scan_insert {flop previous next} {
    set chain_net [get_nets -of_objects [get_pins $next/SCD]]
    set flop_out [get_nets -of_objects [get_pins $flop/Q]]
    set enable [get_nets -of_objects [get_pins $previous/SCE]]
    connect_pin $chain_net [get_pins $flop/SCD]
    connect_pin $flop_out [get_pins $next/SCD]
    connect_pin $enable [get_pins $flop/SCE]
}

# Edits of the changed cones
source $::env(ECO_EDITS)

# Gates left without load
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^sg13g2_(s?df|dl|fill|decap|antenna|slgcp|lgcp)} $master]
            || [regexp {u_cell$} [$inst getName]]} {
            continue
        }
        set loaded 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set loaded 1
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    set loaded 1
                }
            }
        }
        if {$outputs && !$loaded} {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            set sweeping 1
        }
    }
}
puts "eco: [llength $removed] cells without load removed"
set handle [open $::env(FLOW_OUT)/eco_removed.txt w]
puts $handle [join $removed \n]
close $handle

# Hold cells of the start that went with their cones leave the list
set list $::hold_list
set handle [open $list]
set kept [list [gets $handle]]
while {[gets $handle line] >= 0} {
    if {[lindex [split $line \t] 0] ni $removed} {
        lappend kept $line
    }
}
close $handle
set handle [open $list w]
puts $handle [join $kept \n]
close $handle
foreach name [dict keys $start_cells] {
    if {[set inst [$block findInst $name]] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

# Place the new cells
# The new cells start at the middle of what they connect to and are spread among the fixed
# cells, then sized and buffered on placement estimates like the flow's own cells.
global_placement -incremental -density $::env(PLACE_DENSITY)
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(CTS_DESIGN_MARGIN) -cap_margin $::env(CTS_DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
check_placement
report_worst_slack -max

# Route the touched nets
eco_route_edits
read_modes

# Antennas, timing and hold on extracted wires
set misses [hold_misses $::env(ROUTE_HOLD_MARGIN)]
set before [instance_names]
repair_routed $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) $::env(CTS_DESIGN_MARGIN)
record_hold_cells $before {} $misses

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
supply_connections
check_placement
stage_output 7_route

# Checks and timing on extracted wires
check_antennas
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$layout_extract_options
report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
