# Hold repair by cause, sourced by cts.tcl and route.tcl
#
# Every cell added for hold is named hold_CAUSE_N, and the list of the stage that added it lists
# it with the scenes (mode and corner) whose hold check at its endpoint missed the margin.

set hold_scenes {func_slow func_fast shift_slow shift_fast}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Endpoints under the hold margin, by scene. Before the modes are read, the constraints of the
# session stand for the one scene given.
proc hold_misses {margin {only ""}} {
    set misses {}
    foreach scene [expr {$only eq "" ? $::hold_scenes : [list $only]}] {
        set file $::env(FLOW_OUT)/hold_misses_$scene.txt
        if {$only eq ""} {
            report_checks -path_delay min -scene $scene -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1 -format end > $file
        } else {
            report_checks -path_delay min -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1 -format end > $file
        }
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

# Each stage writes its own list beside its database (6_cts_hold_cells.tsv, 7_route_hold_cells.tsv),
# starting from the list of the database it reads. A stage that make skips then keeps a list
# that matches its database, whatever ran before it.
proc start_hold_list {stage {input ""}} {
    set ::hold_list $::env(FLOW_OUT)/${stage}_hold_cells.tsv
    file delete -force $::hold_list
    if {$input ne ""} {
        file copy $input $::hold_list
    }
}

proc merge_misses {args} {
    set merged {}
    foreach misses $args {
        dict for {endpoint scenes} $misses {
            dict lappend merged $endpoint {*}$scenes
        }
    }
    return $merged
}

# One delay cell on each net that drives SRAM data, mask or address pins and misses the margin,
# in front of all the macro pins of that net in one channel. A mask or history bit can reach
# macros in two channels, and one cell there would drive both ends.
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
                set channel [channel_of_macro [[sta::sta_to_db_pin $pin] getInst]]
                dict lappend loads $channel $pin
            }
        }
        dict for {channel pins} $loads {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name hold_macro_pad \
                -net_name hold_macro_pad]
            set inst [sta::sta_to_db_inst $buffer]
            $channel addInst $inst
            lappend added $inst
        }
    }
    puts "hold: [llength $added] delay cells in front of SRAM inputs on [dict size $nets] nets"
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

# Renames the cells that hold repair added since the given names (it calls them holdN), and
# writes the list of all hold cells. Cells of an earlier stage keep the scenes that the list
# gave them.
proc record_hold_cells {before pads misses} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set file $::hold_list
    set earlier {}
    if {[file exists $file]} {
        set handle [open $file]
        gets $handle
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            dict set earlier [lindex $fields 0] [lindex $fields 4]
        }
        close $handle
    }

    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [regexp {^hold[0-9]+$} [$inst getName]]} {
            dict set added $inst 1
        }
    }
    foreach inst $pads {
        dict set added $inst 1
    }

    set scenes_of {}
    set count {}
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
        if {![string match hold_${cause}_* [$inst getName]]} {
            dict incr count $cause
            $inst rename hold_${cause}_[dict get $count $cause]_[$inst getId]
        }
        dict set scenes_of [$inst getName] [join $scenes ,]
    }

    set rows {}
    set areas {}
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
        set cells [expr {$cells + $area}]
        if {![regexp {^hold_(macro|cross|scan|other)_} [$inst getName] -> cause]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $scenes_of $name]} {
            set scenes [dict get $scenes_of $name]
        } elseif {[dict exists $earlier $name]} {
            set scenes [dict get $earlier $name]
        } else {
            error "hold: no scenes for $name"
        }
        dict set areas $cause [expr {[dict exists $areas $cause] ? [dict get $areas $cause] + $area : $area}]
        lappend rows [list $name [$master getName] [format %.2f $area] $cause $scenes]
    }

    set handle [open $file w]
    puts $handle "instance\tmaster\tarea_um2\tcause\tscenes"
    foreach row [lsort -index 0 $rows] {
        puts $handle [join $row \t]
    }
    close $handle

    puts [format "hold: %d cells, %d added here, standard-cell area %.0f um2" [llength $rows] [dict size $added] $cells]
    foreach cause {macro cross scan other} {
        set area [expr {[dict exists $areas $cause] ? [dict get $areas $cause] : 0.0}]
        puts [format "hold: %-6s %8.1f um2 %6.3f %%" $cause $area [expr {100.0 * $area / $cells}]]
    }
}

# Hold cells stand beside the pins that they serve, inside the channel of those pins. Repair
# leaves some beside their driver, and legalisation pushes a cell that belongs to no group out of
# the channel, where a weak cell drives the whole wire and breaks the slew limit of SRAM inputs.
proc move_hold_cells {} {
    set moved 0
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold_* [$inst getName]]} {
            continue
        }
        set x 0
        set y 0
        set count 0
        set homes {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set cell [$load getInst]
                dict set homes [expr {[[$cell getMaster] isBlock] ? [channel_of_macro $cell] : [$cell getGroup]}] 1
                set box [$load getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {!$count} {
            continue
        }
        set home [lindex [dict keys $homes] 0]
        if {[dict size $homes] == 1 && $home in [dict values $::channel_by_role] && [$inst getGroup] eq "NULL"} {
            $home addInst $inst
            incr joined
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        incr moved
    }
    puts "hold: $moved cells moved beside their loads, $joined of them into their channel"
}
