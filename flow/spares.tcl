# Spare cells in clusters over the standard-cell area, sourced by place.tcl after the first
# global placement when SPARE_CELLS is set

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $scale)}]
set spare_reach [expr {round($::env(SPARE_REACH) * $scale)}]
set spare_tie_loads $::env(SPARE_TIE_LOADS)

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spares: no cell $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "spares: $inst_name/$pin drives no net"
    }
    return $net
}

# Registers and keep-outs
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend registers [inst_centre $inst]
    }
}

# A spare inside a channel or a unit region joins its group, since these regions are exclusive.
# The SRAM interface flops in the history channels stand over 150 um from any row outside them.
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unit_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend unit_boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lindex [$region getGroups] 0]]
    }
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

proc nearest_distance {point points} {
    lassign $point x y
    set best inf
    foreach other $points {
        set distance [expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Cluster centres
# Reach is counted as wire runs, in x plus y, so the clusters stand on a grid turned by 45
# degrees, whose squares are SPARE_PITCH wide along each diagonal. Each square that holds
# registers gets a cluster at their centroid. Registers still out of reach then get clusters of
# their own, at the centroid of their uncovered neighbours.
set squares {}
foreach point $registers {
    lassign $point x y
    dict lappend squares [expr {($x + $y) / $spare_pitch}],[expr {($x - $y) / $spare_pitch}] $point
}
set centres {}
dict for {key points} $squares {
    lappend centres [list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}] \
                          [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]]
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

proc add_uncovered_clusters {centres registers reach} {
    set uncovered {}
    foreach point $registers {
        if {[nearest_distance $point $centres] > $reach} {
            lappend uncovered $point
        }
    }
    while {[llength $uncovered]} {
        set seed [lindex $uncovered 0]
        set near {}
        foreach point $uncovered {
            if {[nearest_distance $point [list $seed]] <= $reach} {
                lappend near $point
            }
        }
        set centre [list [expr {round([tcl::mathop::+ {*}[lmap p $near {lindex $p 0}]] / double([llength $near]))}] \
                         [expr {round([tcl::mathop::+ {*}[lmap p $near {lindex $p 1}]] / double([llength $near]))}]]
        if {[nearest_distance $seed [list $centre]] > $reach} {
            set centre $seed
        }
        lappend centres $centre
        set left {}
        foreach point $uncovered {
            if {[nearest_distance $point [list $centre]] > $reach} {
                lappend left $point
            }
        }
        set uncovered $left
    }
    return $centres
}
# Registers still move in legalisation and repair after this, and in release 2.1's first run the
# worst one went from 138.6 to 150.8 um of its nearest spare flop, so the clusters are placed
# for 80% of the reach.
set centres [add_uncovered_clusters $centres $registers [expr {$spare_reach * 0.8}]]

# Legal sites
# Spares are placed on rows at the nearest free sites and fixed there, so that legalisation moves
# the logic around them and no later step moves them. The gates and ties are also kept from
# repair. The flops are not, because the scan stitch and the tree builder must still connect them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}

proc straddles {x0 y0 x1 y1} {
    foreach unit $::unit_boxes {
        lassign [lindex $unit 0] bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0
                && ($x0 < $bx0 || $x1 > $bx1 || $y0 < $by0 || $y1 > $by1)} {
            return 1
        }
    }
    return 0
}

proc free_spot {x y width} {
    global rows taken keep_outs
    set candidates {}
    foreach row $rows {
        lassign $row row_y row_x0 row_x1 row_top orient site
        set distance_y [expr {abs($row_y - $y)}]
        if {$distance_y > 100 * $::scale} {
            continue
        }
        lappend candidates [list $distance_y $row]
    }
    set best {}
    set best_cost inf
    foreach item [lsort -integer -index 0 $candidates] {
        lassign $item distance_y row
        if {$distance_y >= $best_cost} {
            break
        }
        lassign $row row_y row_x0 row_x1 row_top orient site
        set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set offset [expr {(($step + 1) / 2) * $site * ($step % 2 ? 1 : -1)}]
            set x0 [expr {$start + $offset}]
            set cost [expr {$distance_y + abs($offset)}]
            if {$cost >= $best_cost} {
                break
            }
            if {$x0 < $row_x0 || $x0 + $width > $row_x1} {
                continue
            }
            if {[overlaps $x0 $row_y [expr {$x0 + $width}] $row_top $keep_outs]
                    || [overlaps $x0 $row_y [expr {$x0 + $width}] $row_top [dict get $taken $row_y]]
                    || [straddles $x0 $row_y [expr {$x0 + $width}] $row_top]} {
                continue
            }
            set best [list $x0 $row_y $orient]
            set best_cost $cost
            break
        }
    }
    return $best
}

foreach row $rows {
    dict set taken [lindex $row 0] {}
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[dict exists $taken [$box yMin]]} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Clusters
set clock_net [driver_net u_clk_line_mux.u_cell X]
set reset_net [driver_net u_rst_line_sync.u_bypass X]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster sg13g2_tielo]
set counts {}
set spare_flops {}
set cluster 0
foreach centre $centres {
    lassign $centre cx cy
    set members {}
    set kinds {}
    foreach {master_name count} $::env(SPARE_CELLS) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        if {[regexp {^1/([0-9]+)$} $count -> every]} {
            set count [expr {$cluster % $every == 0}]
        }
        for {set index 0} {$index < $count} {incr index} {
            set kind [string range $master_name 7 end]
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_[llength [lsearch -all $kinds $kind]]]
            lappend kinds $kind
            lappend members $inst
            dict incr counts $master_name
        }
    }

    # Inputs tied low, at most SPARE_TIE_LOADS to a tie cell
    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                switch $pin {
                    CLK {$iterm connect $clock_net}
                    RESET_B {$iterm connect $reset_net}
                    SCE {$iterm connect $scan_enable}
                    D {lappend inputs $iterm}
                }
            } else {
                lappend inputs $iterm
            }
        }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend spare_flops $inst
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_[llength $ties]]
        set net [odb::dbNet_create $block spare_${cluster}_low_[llength $ties]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }

    # Flops first, nearest the centre
    foreach inst [concat $members $ties] {
        set width [[$inst getMaster] getWidth]
        set spot [free_spot $cx $cy $width]
        if {![llength $spot]} {
            error "spares: no free site for [$inst getName] near [expr {$cx / $scale}] [expr {$cy / $scale}]"
        }
        lassign $spot x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$inst ni $spare_flops} {
            $inst setDoNotTouch 1
        }
        set box [$inst getBBox]
        dict lappend taken $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach unit $unit_boxes {
            lassign $unit item group
            if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list $item]]} {
                $group addInst $inst
                break
            }
        }
    }
    incr cluster
}

# Ring spares
# The ring node's registers run on clk_ring, so a fix there gets spare flops of its own beside
# them, on the ring's clock root and reset.
set ring_registers {}
foreach inst [$block getInsts] {
    if {[string match u_ring_node.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend ring_registers [inst_centre $inst]
    }
}
set ring_clock [driver_net u_clk_ring_mux.u_cell X]
set ring_reset [driver_net u_rst_ring_sync.u_bypass X]
set ring_flops {}
if {$::env(SPARE_RING_FLOPS) > 0} {
    set tie [odb::dbInst_create $block $tie_master spare_ring_tie_0]
    set low [odb::dbNet_create $block spare_ring_low_0]
    [$tie findITerm L_LO] connect $low
    for {set index 0} {$index < $::env(SPARE_RING_FLOPS)} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] spare_ring_sdfrbpq_1_$index]
        [$inst findITerm CLK] connect $ring_clock
        [$inst findITerm RESET_B] connect $ring_reset
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm D] connect $low
        lappend ring_flops $inst
    }
    set rx [expr {round([tcl::mathop::+ {*}[lmap p $ring_registers {lindex $p 0}]] / double([llength $ring_registers]))}]
    set ry [expr {round([tcl::mathop::+ {*}[lmap p $ring_registers {lindex $p 1}]] / double([llength $ring_registers]))}]
    foreach inst [concat $ring_flops [list $tie]] {
        set spot [free_spot $rx $ry [[$inst getMaster] getWidth]]
        if {![llength $spot]} {
            error "spares: no free site for [$inst getName]"
        }
        lassign $spot x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$inst eq $tie} {
            $inst setDoNotTouch 1
        }
        set box [$inst getBBox]
        dict lappend taken $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach unit $unit_boxes {
            lassign $unit item group
            if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list $item]]} {
                $group addInst $inst
                break
            }
        }
    }
}
puts "spares: [llength $ring_flops] ring spare flops"

# Reach
set flop_points [lmap inst $spare_flops {inst_centre $inst}]
set worst 0
set far 0
foreach point $registers {
    set distance [nearest_distance $point $flop_points]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $spare_reach} {
        incr far
    }
}
puts [format "spares: %d clusters, %d cells, worst register %.1f um from a spare flop, %d beyond %.0f um" \
    $cluster [tcl::mathop::+ {*}[dict values $counts]] [expr {$worst / double($scale)}] $far $::env(SPARE_REACH)]
dict for {master count} $counts {
    puts "spares: $count $master"
}
if {$far} {
    error "spares: $far registers beyond reach of a spare flop"
}
