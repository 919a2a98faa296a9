# Checks on the routed design for CI: placement, supply, open nets, router markers and slack.
# Each result is one line "FLOWCHECK name value", read by tests/flow_gate.py.

source flow/common.tcl
read_db $::env(FLOW_OUT)/7_route.odb
set block [ord::get_db_block]

# Legal placement, macros included
set placement_errors 0
if {[catch {check_placement -verbose} message]} {
    puts $message
    set placement_errors 1
}
puts "FLOWCHECK placement_errors $placement_errors"

# Supply nets in one piece and reaching every supply pin
foreach net {VDD VSS} {
    set grid_errors 0
    if {[catch {check_power_grid -net $net} message]} {
        puts $message
        set grid_errors 1
    }
    puts "FLOWCHECK grid_errors_$net $grid_errors"
}

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        puts "unrouted [$net getName]"
        incr unrouted
    }
}
puts "FLOWCHECK unrouted_nets $unrouted"

# Router markers left by detailed routing
set markers 0
set handle [open $::env(FLOW_OUT)/7_route_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $handle
puts "FLOWCHECK router_markers $markers"

# Slack on extracted wires, both modes at both corners
read_modes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$layout_extract_options
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scene $scene -format end -group_path_count 1 > $::env(FLOW_OUT)/final_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -format end -group_path_count 1 > $::env(FLOW_OUT)/final_hold_$scene.rpt
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {kind delay} {setup max hold min} {
        set worst ""
        set handle [open $::env(FLOW_OUT)/final_${kind}_$scene.rpt]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\S+(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> slack]} {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        close $handle
        if {$worst eq ""} {
            set worst none
        }
        puts "FLOWCHECK slack_${kind}_$scene $worst"
    }
}
