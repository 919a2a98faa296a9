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

# Enable logic of a clock gate, copied beside the gate. A gate sits early in its tree, so its
# enable has about as much less time as the gate's subtree takes, and logic that the placer
# put far away then misses the gating check.
proc copy_enable_logic {iterm depth reach place} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$depth < 1 || $driver eq "NULL" || [llength [$net getBTerms]]} {
        return $net
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL" || [$cell isDoNotTouch]} {
        return $net
    }
    lassign $place x y
    set source [$cell getBBox]
    if {abs($x - [$source xMin]) + abs($y - [$source yMin]) < $reach} {
        return $net
    }
    set name [$cell getName]_near_[[$iterm getInst] getId]
    set copy [odb::dbInst_create $block [$cell getMaster] $name]
    foreach pin [$cell getITerms] {
        if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL" || [$pin isOutputSignal]} {
            continue
        }
        [$copy findITerm [[$pin getMTerm] getName]] connect [copy_enable_logic $pin [expr {$depth - 1}] $reach $place]
    }
    set output [odb::dbNet_create $block $name]
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $output
}

proc copy_failing_enables {depth reach} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set copied 0
    foreach inst [[ord::get_db_block] getInsts] {
        set gate [$inst findITerm GATE]
        if {$gate eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin $gate] slack_max]
        if {$slack eq "" || $slack >= 0.0} {
            continue
        }
        set box [$inst getBBox]
        set old [$gate getNet]
        set new [copy_enable_logic $gate $depth [expr {round($reach * $scale)}] [list [$box xMin] [$box yMin]]]
        if {$new ne $old} {
            $gate disconnect
            $gate connect $new
            puts [format "clock gate %s: enable logic copied beside it, slack was %.3f ns" [$inst getName] $slack]
            incr copied
        }
    }
    return $copied
}
