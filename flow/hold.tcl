# Hold repair by cause, sourced by cts.tcl
#
# Every cell added for hold is named hold_CAUSE_N, and build/flow/hold_cells.tsv lists it with
# the scenes (mode and corner) whose hold check at its endpoint missed the margin.

set hold_scenes {func_slow func_fast shift_slow shift_fast}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Endpoints under the hold margin, by scene
proc hold_misses {margin} {
    set misses {}
    foreach scene $::hold_scenes {
        set file $::env(FLOW_OUT)/hold_misses_$scene.txt
        report_checks -path_delay min -scene $scene -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1 -format end > $file
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            if {[regexp {^(\S+) .*\((VIOLATED|MET)\)$} $line -> endpoint]} {
                dict lappend misses $endpoint $scene
            }
        }
        close $handle
    }
    return $misses
}

# One delay cell on each net that drives SRAM data, mask or address pins and misses the margin,
# in front of all the macro pins on that net.
proc pad_macro_inputs {margin cell} {
    set misses [hold_misses $margin]
    set nets {}
    dict for {endpoint scenes} $misses {
        if {![regexp {u_mem/A_(DIN|BM|ADDR)\[} $endpoint]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $endpoint]]
        dict set nets [get_full_name $net] 1
    }
    set added {}
    foreach name [dict keys $nets] {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_property $pin direction] eq "input" && [is_macro_pin $pin]} {
                lappend loads $pin
            }
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name hold_macro_pad \
            -net_name hold_macro_pad]
        lappend added [sta::sta_to_db_inst $buffer]
    }
    puts "hold: [llength $added] delay cells in front of SRAM inputs"
    return [list $misses $added]
}

# Cause of a hold cell, from the pins that it serves through any further hold cells
proc hold_cause {inst added} {
    set pending [list $inst]
    set ends {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        dict set seen $cell 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[dict exists $added $next] && ![dict exists $seen $next]} {
                    lappend pending $next
                } elseif {![dict exists $added $next]} {
                    lappend ends $load
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend ends port
            }
        }
    }
    foreach end $ends {
        if {$end ne "port" && [[[$end getInst] getMaster] isBlock]} {
            return [list macro $ends]
        }
    }
    foreach end $ends {
        if {$end eq "port" || [[$end getMTerm] getName] eq "SCD"} {
            return [list scan $ends]
        }
    }
    foreach end $ends {
        set clock [[$end getInst] findITerm CLK]
        set driver [[$inst findITerm A] getNet]
        if {$clock eq "NULL" || $driver eq "NULL" || [set source [$driver getFirstOutput]] eq "NULL"} {
            continue
        }
        set source_clock [[$source getInst] findITerm CLK]
        if {$source_clock ne "NULL" && [clock_tree_of $clock] ne [clock_tree_of $source_clock]} {
            return [list cross $ends]
        }
    }
    return [list other $ends]
}

proc endpoint_name {iterm} {
    if {$iterm eq "port"} {
        return port
    }
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Renames the cells that hold repair added since the given names, and writes the list
proc record_hold_cells {before pads misses} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set added $inst 1
        }
    }
    foreach inst $pads {
        dict set added $inst 1
    }

    set rows {}
    set count {}
    set areas {}
    dict for {inst _} $added {
        lassign [hold_cause $inst $added] cause ends
        set scenes {}
        foreach end $ends {
            set name [endpoint_name $end]
            if {[dict exists $misses $name]} {
                lappend scenes {*}[dict get $misses $name]
            }
        }
        set scenes [lsort -unique $scenes]
        if {![llength $scenes]} {
            set scenes margin
        }
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
        if {![string match hold_${cause}_* [$inst getName]]} {
            dict incr count $cause
            $inst rename hold_${cause}_[dict get $count $cause]_[$inst getId]
        }
        dict set areas $cause [expr {[dict exists $areas $cause] ? [dict get $areas $cause] + $area : $area}]
        lappend rows [list [$inst getName] [$master getName] [format %.2f $area] $cause [join $scenes ,]]
    }

    set handle [open $::env(FLOW_OUT)/hold_cells.tsv w]
    puts $handle "instance\tmaster\tarea_um2\tcause\tscenes"
    foreach row [lsort -index 0 $rows] {
        puts $handle [join $row \t]
    }
    close $handle

    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
        }
    }
    puts [format "hold: %d cells, standard-cell area %.0f um2" [dict size $added] $cells]
    foreach cause {macro cross scan other} {
        set area [expr {[dict exists $areas $cause] ? [dict get $areas $cause] : 0.0}]
        puts [format "hold: %-6s %8.1f um2 %6.3f %%" $cause $area [expr {100.0 * $area / $cells}]]
    }
}
