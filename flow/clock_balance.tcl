# Clock arrivals evened out after the tree builder, sourced by cts_b.tcl after flow/tree.tcl,
# flow/buffer_tree.tcl and flow/regions.tcl
#
# The tree builder balances the clock gates' inputs and the channel roots as if they were
# registers, without the subtrees under them, so a branch with a deep subtree clocks its registers
# late and one with a short subtree early, and each SRAM's advance is whatever its channel subtree
# gives. All three are set here on the estimated arrivals at the slow corner: late branches lose a
# single-load buffer, each SRAM's leaf buffer is sized so that the SRAM comes as early as a floor
# under the latest register allows, and registers under that floor get a clock buffer in front.

# Late arrival at a pin, or an empty string where it has none
proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

# The output pin that drives a database net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Latest register arrival of a clock, SRAMs left out
proc latest_register {clock} {
    lassign [clock_arrivals $clock] registers macros
    return [tcl::mathfunc::max {*}$registers]
}

# Register clock pins under the floor, behind a buffer of its own for each net: one pass adds one
# buffer's delay, and the pins still under the floor get another in the next. SRAMs are left to
# their leaves, since a buffer in front of an SRAM clock pin adds about 0.4 ns.
proc raise_early_pins {clock floor cell passes} {
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set early {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [pin_arrival $pin]
            if {$arrival ne "" && $arrival < $floor && ![is_macro_pin $pin]
                && [[[sta::sta_to_db_pin $pin] getInst] findITerm GCLK] eq "NULL"} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                dict lappend early [$net getName] $pin
            }
        }
        if {![dict size $early]} {
            break
        }
        dict for {name pins} $early {
            set places [lmap pin $pins {pin_location $pin}]
            lassign [centre_of $places] x y
            insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name clkbuf_delay -net_name clkbuf_delay
            incr added
        }
        keep_clock_leaves clkbuf_delay
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "clock balance: %d buffers raise %s pins to %.3f ns" $added $clock $floor]
    return $added
}

# Bounding box half-perimeter of a database net's pins, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
}

# Registers over the ceiling come earlier by one buffer: on the way up from each such register,
# the first clock buffer that drives nothing but one other buffer is taken out, and that buffer
# hangs on the net above, where the net stays within the span and fanout limits. Clock gates and
# the tree's root stay.
proc shorten_late_branches {clock ceiling span fanout} {
    set block [ord::get_db_block]
    set removed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [pin_arrival $pin]
        if {$arrival eq "" || $arrival <= $ceiling || [is_macro_pin $pin]} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        while 1 {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                break
            }
            set input [$inst findITerm A]
            set upper [$input getNet]
            if {$upper eq "NULL"} {
                break
            }
            if {[net_load_count $net] == 1 && ![dict exists $removed [$inst getName]]} {
                set load NULL
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        set load $iterm
                    }
                }
                set load_cell [[$load getInst] getMaster]
                if {[string match sg13g2_buf_* [$load_cell getName]] && [net_load_count $upper] < $fanout} {
                    $load disconnect
                    $load connect $upper
                    if {[net_span $upper] <= $span} {
                        set name [$inst getName]
                        $input disconnect
                        [$inst findITerm X] disconnect
                        odb::dbInst_destroy $inst
                        odb::dbNet_destroy $net
                        dict set removed $name $arrival
                        break
                    }
                    $load disconnect
                    $load connect $net
                }
            }
            set net $upper
        }
    }
    estimate_parasitics -placement
    puts [format "clock balance: %d single-load clock buffers taken out above %.3f ns" [dict size $removed] $ceiling]
    return [dict size $removed]
}

# Each SRAM's own leaf buffer sized so that its clock comes earliest without falling under the
# floor, or as late as it can where every size falls under it, within a transition limit at the pin
proc size_macro_leaves {clock floor cells slew_limit} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![is_macro_pin $pin]} {
            continue
        }
        set leaf [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
        if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
            continue
        }
        set was [[$leaf getMaster] getName]
        set tried {}
        foreach cell $cells {
            replace_cell [sta::db_to_sta_inst $leaf] $cell
            estimate_parasitics -placement
            set arrival [pin_arrival $pin]
            set slew [get_property $pin slew_max_rise]
            if {$arrival ne "" && $slew <= $slew_limit} {
                lappend tried [list $cell $arrival]
            }
        }
        set above {}
        foreach item $tried {
            if {[lindex $item 1] >= $floor} {
                lappend above $item
            }
        }
        set above [lsort -real -index 1 $above]
        if {[llength $above]} {
            set best [lindex $above 0]
        } elseif {[llength $tried]} {
            set best [lindex [lsort -real -index 1 $tried] end]
        } else {
            set best [list $was ""]
        }
        replace_cell [sta::db_to_sta_inst $leaf] [lindex $best 0]
        puts [format "clock balance: %s leaf %s from %s to %s, %s ns" [get_full_name $pin] [$leaf getName] \
            $was [lindex $best 0] [lindex $best 1]]
    }
    estimate_parasitics -placement
}

# Late branches shortened first, then a floor at the given skew under the new latest register:
# SRAM leaves sized towards it, and registers under it raised
proc balance_clock {clock skew cell passes fanout ceiling span} {
    shorten_late_branches $clock $ceiling $span $fanout
    report_tree $clock
    set floor [expr {[latest_register $clock] - $skew}]
    puts [format "clock balance: %s floor %.3f ns, %.3f ns under the latest register" $clock $floor $skew]
    size_macro_leaves $clock $floor {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.5
    raise_early_pins $clock $floor $cell $passes
    report_tree $clock
}
