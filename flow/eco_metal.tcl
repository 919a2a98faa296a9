# Metal-only ECO on a routed database: spare cells rewired, touched nets routed again, no cell
# added, removed or moved

source flow/common.tcl
read_db $::env(ECO_START)
layout_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edit commands
# Every net that gains or loses a pin is routed again, the tie nets that spare inputs leave
# among them.
set touched {}
set used {}

proc eco_use_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "eco: no spare $name"
    }
    $inst setDoNotTouch 0
    lappend ::used $name
}

proc make_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
    dict set ::touched $name 1
}

proc eco_move_pin {net_name pin_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    set inst_name [string map {\\[ [ \\] ]} [join [lrange [split $pin_name /] 0 end-1] /]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

global_route -start_incremental
source $::env(ECO_EDITS)

# Nets left without a driver or a load are dropped
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/7_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
puts "eco: [llength $used] spares used, [dict size $touched] nets routed again, $dropped empty nets dropped"

# Base layers
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
    error "eco: $changed cells added, changed or moved"
}
stage_output 7_route

# Timing on extracted wires
check_antennas
read_modes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$layout_extract_options
report_scenes
foreach name $used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            report_checks -path_delay max -through [sta::db_to_sta_pin $iterm] -scene func_slow -format end
            report_checks -path_delay min -through [sta::db_to_sta_pin $iterm] -scene func_fast -format end
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout
