# Worst port slack of the hand-off netlist with the views' own parasitics and constraints

source flow/common.tcl
read_verilog $::env(VIEWS_VERILOG)
link_design hearnet
set corners $::env(VIEWS_CORNERS)
foreach corner $corners {
    if {$corner ne "slow"} {
        foreach lib $::env(VIEWS_LIBS_$corner) {
            read_liberty $lib
        }
    }
}

# Modes and corners
foreach mode {func shift} {
    read_sdc -mode $mode $::env(VIEWS_SDC_DIR)/hearnet_$mode.sdc
}
foreach corner $corners {
    read_spef -name $corner $::env(VIEWS_SPEF_$corner)
}
foreach mode {func shift} {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
    }
}

# Worst slack from an input and to an output
set out [open $::env(VIEWS_PORTS) w]
puts $out "# slack\tscene\tdirection\tcheck\tworst slack"
foreach mode {func shift} {
    set_mode $mode
    foreach corner $corners {
        set scene ${mode}_$corner
        foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach check {max min} {
                set paths [find_timing_paths $side $ports -path_delay $check -sort_by_slack \
                    -group_path_count 1 -scenes $scene]
                set slacks [lmap path $paths {get_property $path slack}]
                if {![llength $slacks]} {
                    error "views: no $check path at any $direction in $scene"
                }
                puts $out "slack\t$scene\t$direction\t$check\t[format %.5f [tcl::mathfunc::min {*}$slacks]]"
            }
        }
    }
}
close $out
