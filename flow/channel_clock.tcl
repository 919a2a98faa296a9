# Clock subtrees inside the SRAM channels, built before the tree builder, sourced after
# flow/buffer_tree.tcl and flow/regions.tcl
#
# A clock net cannot cross a macro, since Metal2 and Metal4 are blocked over it, and a channel can
# only be entered at its ends. Each channel therefore gets one subtree for each clock net that
# reaches it, rooted at the channel end that faces the middle of the die, with its cells in the
# channel's group. The tree builder then sees the root as one sink.

proc channel_macro_clock_pins {upper lower} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach role [list $upper $lower] {
            if {$role ne "" && [regexp "u_${role}\[./\]u_mem$" [$inst getName]]} {
                lappend pins [$inst findITerm A_CLK]
            }
        }
    }
    return $pins
}

# Each SRAM's clock pin hangs from the root through a leaf of its own, which puts it ahead of its
# interface registers by the levels of the registers' subtree.
proc build_channel_clock_trees {fanout leaf_cell trunk_cell root_cell macro_leaf_cell} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $scale}]
    set count 0
    set macro_leaves 0
    foreach channel $::floorplan_channels {
        lassign $channel name x0 y0 x1 y1 upper lower
        set group [$block findGroup $name]
        if {$group eq "NULL"} {
            error "channel clocks: no group $name"
        }
        set sinks {}
        foreach inst [$group getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                dict lappend sinks [[$clock getNet] getName] [sta::db_to_sta_pin $clock]
            }
        }
        set macro_pins [channel_macro_clock_pins $upper $lower]
        set root_x [expr {abs($x0 - $middle) < abs($x1 - $middle) ? $x0 + 2.0 : $x1 - 6.0}]
        set root_y [expr {($y0 + $y1) / 2.0}]

        dict for {net pins} $sinks {
            set prefix channel_clock_$count
            set root [insert_buffer -buffer_cell $root_cell -load_pins $pins -location [list $root_x $root_y] \
                -buffer_name ${prefix}_root -net_name ${prefix}_root]
            set root_inst [sta::sta_to_db_inst $root]
            build_buffer_tree [get_full_name $root]/X $prefix $fanout $leaf_cell $trunk_cell
            set root_net [[$root_inst findITerm X] getNet]
            foreach pin $macro_pins {
                if {[[$pin getNet] getName] ne $net} {
                    continue
                }
                set x [expr {[[$pin getBBox] xMin] / double($scale)}]
                set leaf [insert_buffer -buffer_cell $macro_leaf_cell -load_pins [list [sta::db_to_sta_pin $pin]] \
                    -location [list $x $root_y] -buffer_name ${prefix}_sram -net_name ${prefix}_sram]
                set input [[sta::sta_to_db_inst $leaf] findITerm A]
                $input disconnect
                $input connect $root_net
                incr macro_leaves
            }
            foreach inst [$block getInsts] {
                if {[string match ${prefix}_* [$inst getName]] && [$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                }
            }
            incr count
        }
    }
    puts "channel clocks: $count subtrees in [llength $::floorplan_channels] channels, $macro_leaves SRAM leaves"
    if {$macro_leaves != [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]} {
        error "channel clocks: $macro_leaves SRAM leaves, not one for each SRAM"
    }
}


# Clock gates of the shadow filter and the statistics drive up to 960 registers spread over 1.3 mm,
# and the tree builder took about 1.6 ns behind such a gate. A gate with more loads than the given
# count moves to the middle of its loads and drives them through a buffer tree of its own, as the
# channel roots do. Copies of a gate would be shorter still, but the equivalence checker finds no
# partner for them in the RTL.
proc build_gate_trees {size fanout leaf_cell trunk_cell} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [llength [$net getITerms]] <= $size + 1} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                lappend loads [pin_location [sta::db_to_sta_pin $load]]
            }
        }
        lassign [centre_of $loads] x y
        $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
        build_buffer_tree [get_full_name [sta::db_to_sta_pin $output]] gate_clock_$count $fanout $leaf_cell $trunk_cell
        incr count
    }
    puts "clock gates: $count gates with over $size loads drive a buffer tree"
}
