# Clock arrivals at the registers and SRAMs of a layout with its clock trees, for clock_report.py

source flow/common.tcl
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Routed wires take sign-off's own extraction where CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST name its
# files. Otherwise they are extracted here with the kit's nominal rules and, as sign-off does,
# timed with every capacitance scaled by CLOCK_CAP_SLOW at the slow corner and CLOCK_CAP_FAST at
# the fast.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set given [expr {[info exists ::env(CLOCK_SPEF_SLOW)] && $::env(CLOCK_SPEF_SLOW) ne ""}]
    if {!$given} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set nominal [file rootname $::env(CLOCK_ARRIVALS)]_nominal.spef
        write_spef $nominal
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach corner {slow fast} factor [list $::env(CLOCK_CAP_SLOW) $::env(CLOCK_CAP_FAST)] {
        if {$given} {
            set spef $::env(CLOCK_SPEF_[string toupper $corner])
            puts "clock report: $corner corner from $spef"
        } else {
            set spef [file rootname $::env(CLOCK_ARRIVALS)]_$corner.spef
            exec python3 flow/views_spef.py $nominal $spef --factor $factor \
                --note "capacitance $factor times nominal, for the clock report"
        }
        read_spef -name $corner $spef
    }
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef slow
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef fast
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }

    # The port budgets were tied to a register when the constraints were read, before any scene
    # had parasitics, so they are read again to count from the mean arrival at both corners.
    foreach mode {func shift} {
        read_sdc -mode $mode $::env(SDC_[string toupper $mode])
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
} else {
    read_modes
    estimate_parasitics -placement
}

proc pin_name {iterm} {
    return [get_full_name [sta::db_to_sta_pin $iterm]]
}

# Clock pin of a register, NULL for any other cell
proc clock_pin {inst} {
    foreach pin {CLK GATE GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return NULL
    }
    return $net
}

# Registers behind the ports
# Forward from each input through logic to register data pins, and back from each output to
# register outputs. The walk stops where a clock begins, at the clock muxes. Pins are recorded
# by name (D, SCD, Q) so that each mode can pick its own.
proc input_registers {net} {
    set found {}
    set pending [list $net]
    set seen [dict create $net 1]
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [lindex $pending $index]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[clock_pin $inst] ne "NULL"} {
                if {$load ne [clock_pin $inst]} {
                    lappend found [list [clock_pin $inst] [[$load getMTerm] getName]]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [set next [signal_net $output]] ne "NULL"
                    && ![dict exists $seen $next] && ![sta::is_clock [sta::db_to_sta_pin $output]]} {
                    dict set seen $next 1
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

proc output_registers {net} {
    set found {}
    set pending [list $net]
    set seen [dict create $net 1]
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [lindex $pending $index]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[clock_pin $inst] ne "NULL"} {
            lappend found [list [clock_pin $inst] [[$driver getMTerm] getName]]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [set next [signal_net $input]] ne "NULL"
                && ![dict exists $seen $next]} {
                dict set seen $next 1
                lappend pending $next
            }
        }
    }
    return $found
}

# Clock mux that a clock pin hangs from, and the cells in between, found by following clock
# gates, buffers and inverters back
proc clock_source {iterm} {
    for {set levels 0} {$levels < 64} {incr levels} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {u_clk_(line|ring)_mux} [$inst getName] -> tree]} {
            return [list $tree $levels]
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            break
        }
    }
    return {none -}
}

set out [open $::env(CLOCK_ARRIVALS) w]
puts $out "# arrival\tscene\tclock\ttree\tlevels\tkind\tearly\tlate\tpin"
puts $out "# port\tport\tregister pin\tregister clock pin"
puts $out "# interface\tSRAM\tregister clock pin"
puts $out "# mean\tscene\tclock\tmean arrival"
puts $out "# slack\tscene\tdirection\tcheck\tworst slack"

# Arrivals
# Late and early arrival of the rising clock edge at every register and SRAM clock pin, in each
# scene of each mode.
set clock_pins {}
foreach mode {func shift} {
    set_mode $mode
    set scenes [lmap scene [sta::scenes] {
        expr {[string match ${mode}_* [$scene name]] ? [$scene name] : [continue]}
    }]
    if {![llength $scenes]} {
        error "clock report: mode $mode has no scene"
    }
    set latches {}
    foreach pin [all_registers -level_sensitive -clock_pins] {
        dict set latches [get_full_name $pin] 1
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set full [get_full_name $pin]
            dict set clock_pins $full 1
            if {[[$inst getMaster] isBlock]} {
                set kind sram
            } elseif {[dict exists $latches $full]} {
                set kind latch
            } elseif {1 in [lmap output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                    sta::is_clock $output}]} {
                set kind gate
            } else {
                set kind flop
            }
            lassign [clock_source $iterm] tree levels
            foreach scene $scenes {
                with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
                set early -
                set late -
                regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late
                puts $out "arrival\t$scene\t$name\t$tree\t$levels\t$kind\t$early\t$late\t$full"
            }
        }
    }

    # Mean arrival and port slack
    # The mean is sign-off's own figure, midway between early and late at the registers, and the
    # port slack is the worst of any path from an input or to an output, so that the views'
    # summary can be held to both.
    if {$routed} {
        foreach clock [all_clocks] {
            foreach scene $scenes {
                puts $out "mean\t$scene\t[get_name $clock]\t[format %.5f [mean_clock_arrival [get_name $clock] $scene]]"
            }
        }
        foreach scene $scenes {
            foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
                set side [expr {$direction eq "input" ? "-from" : "-to"}]
                foreach check {max min} {
                    set paths [find_timing_paths $side $ports -path_delay $check -sort_by_slack \
                        -group_path_count 1 -scenes $scene]
                    set slacks [lmap path $paths {get_property $path slack}]
                    if {![llength $slacks]} {
                        error "clock report: no $check path at any $direction in $scene"
                    }
                    puts $out "slack\t$scene\t$direction\t$check\t[format %.5f [tcl::mathfunc::min {*}$slacks]]"
                }
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [input_registers $net]
    } else {
        set registers [output_registers $net]
    }
    foreach item $registers {
        lassign $item clock data
        puts $out "port\t[$bterm getName]\t$data\t[pin_name $clock]"
    }
}

# SRAM interface registers
# Walk from each SRAM signal pin through buffers and delay cells (one input, one output) to the
# register that drives or takes it. Hold pads sit between the address and data registers and
# their pins.
proc one_input_cell {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc interface_register {iterm} {
    set net [signal_net $iterm]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        if {[$iterm isInputSignal]} {
            set next [$net getFirstOutput]
            if {$next eq "NULL"} {
                return {}
            }
            set found [list $next]
        } else {
            set found [lmap load [$net getITerms] {
                expr {[$load isInputSignal] ? $load : [continue]}
            }]
        }
        set registers {}
        set cells {}
        foreach pin $found {
            set inst [$pin getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            } elseif {[clock_pin $inst] ne "NULL"} {
                lappend registers [clock_pin $inst]
            } elseif {[one_input_cell $inst]} {
                lappend cells $inst
            }
        }
        if {[llength $registers] || [llength $cells] != 1} {
            return $registers
        }
        set inst [lindex $cells 0]
        set net NULL
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] != [$iterm isInputSignal]} {
                continue
            }
            set net [signal_net $other]
        }
    }
    return {}
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[dict exists $clock_pins [pin_name $iterm]]} {
            continue
        }
        foreach register [interface_register $iterm] {
            dict set registers [pin_name $register] 1
        }
    }
    foreach register [dict keys $registers] {
        puts $out "interface\t[$inst getName]\t$register"
    }
}

close $out
puts "clock report: arrivals written to $::env(CLOCK_ARRIVALS)"
