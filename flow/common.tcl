# Libraries, layers and parasitics shared by the layout stages

source $::env(LAYOUT_TOOL_TCL)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

proc stage_input {name} {
    read_db $::env(FLOW_OUT)/$name.odb
    layout_tool_settings
}

proc stage_output {name} {
    write_db $::env(FLOW_OUT)/$name.odb
    write_def $::env(FLOW_OUT)/$name.def
}

# Supply nets
# The SRAMs' array supply joins VDD.
proc supply_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

proc route_adjustments {} {
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Modes and corners
# Stages behind the clock tree time func and shift at both corners. The first read of a mode
# replaces the constraints that were read without one, and port delays then follow the tree.
proc read_modes {} {
    foreach lib $::env(FAST_LIBS) {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

proc report_scenes {} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts "scene $scene"
        report_checks -path_delay max -scene $scene -group_path_count 5 -format end
        report_checks -path_delay min -scene $scene -group_path_count 5 -format end
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

# Tree of a clock pin, found by following clock gates and buffers back to a clock mux
proc clock_tree_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {u_clk_(line|ring)_mux} [$inst getName] -> tree]} {
            return $tree
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}
