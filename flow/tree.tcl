# Clock arrivals at the registers and the SRAMs, sourced by cts.tcl

proc is_macro_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        return 0
    }
    return [[[$iterm getInst] getMaster] isBlock]
}

# Late arrival of each register clock pin of a clock, split into SRAMs and the rest
proc clock_arrivals {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        if {[is_macro_pin $pin]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    return [list $registers $macros]
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathfunc::sum {*}$values] / double([llength $values])}]
}

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

# Mean arrival at the registers of one tree
proc tree_mean {clock} {
    return [mean [lindex [clock_arrivals $clock] 0]]
}

# Registers that face an SRAM pin across their channel
proc interface_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell findITerm CLK] ne "NULL" && [[$other getMTerm] getName] in {D Q}} {
                    dict set pins [sta::db_to_sta_pin [$cell findITerm CLK]] 1
                }
            }
        }
    }
    return [dict keys $pins]
}

proc report_tree {clock} {
    lassign [clock_arrivals $clock] registers macros
    set all [concat $registers $macros]
    if {![llength $all]} {
        puts "clock $clock: no register"
        return
    }
    puts [format "clock %s: %d registers, insertion mean %.3f min %.3f max %.3f ns, skew %.3f ns" $clock \
        [llength $registers] [mean $registers] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    if {[llength $macros]} {
        set interface [lmap pin [interface_clock_pins] {get_property $pin arrival_max_rise}]
        puts [format "clock %s: %d SRAMs, mean %.3f ns, %.3f ns ahead of their %d interface registers" $clock \
            [llength $macros] [mean $macros] [expr {[mean $interface] - [mean $macros]}] [llength $interface]]
    }
}
