# Placement regions: the SRAM channels and the clock corner
#
# Each channel is an exclusive region. Its group holds the flops and tie cells that connect
# straight to the pins of its two macros, so that other logic stays outside and only the
# interface buses cross the channel ends.

proc channel_of_macro {inst} {
    if {![regexp {u_(hist|coef|stat|resid)([0-9])[./]u_mem$} [$inst getName] -> kind index]} {
        error "channels: macro [$inst getName] has no role"
    }
    return [dict get $::channel_by_role $kind$index]
}

# Channel groups of a placed design, for stages that add cells after placement
proc find_channel_groups {} {
    set block [ord::get_db_block]
    set ::channel_by_role {}
    foreach channel $::floorplan_channels {
        lassign $channel name x0 y0 x1 y1 upper lower
        set group [$block findGroup $name]
        if {$group eq "NULL"} {
            error "channels: no group $name"
        }
        dict set ::channel_by_role $upper $group
        dict set ::channel_by_role $lower $group
    }
}

proc create_channel_fences {} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set ::channel_by_role {}
    foreach channel $::floorplan_channels {
        lassign $channel name x0 y0 x1 y1 upper lower
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
            [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
        set group [odb::dbGroup_create $region $name]
        dict set ::channel_by_role $upper $group
        dict set ::channel_by_role $lower $group
    }

    set members 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set group [channel_of_macro $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
                continue
            }
            set cells {}
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend cells [$load getInst]
                    }
                }
            } else {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && ([[$driver getMTerm] getName] eq "Q"
                        || ([[$driver getMTerm] getName] eq "L_LO" || [[$driver getMTerm] getName] eq "L_HI")
                            && [llength [$net getITerms]] == 2)} {
                    lappend cells [$driver getInst]
                }
            }
            foreach cell $cells {
                if {[$cell getGroup] eq "NULL"} {
                    $group addInst $cell
                    incr members
                }
            }
        }
    }
    puts "regions: $members interface flops and tie cells fenced in [llength $::floorplan_channels] channels"
}

# Cells added by repair whose every connection stays within one channel join its group, so
# that legalisation does not push them out across the channel end. Buffers that repair puts
# behind a channel flop already share its group.
proc channel_home {inst} {
    set home ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return ""
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            set group [expr {[[$cell getMaster] isBlock] ? [channel_of_macro $cell] : [$cell getGroup]}]
            if {$group eq "NULL" || ($home ne "" && $group ne $home) || $group ni [dict values $::channel_by_role]} {
                return ""
            }
            set home $group
        }
    }
    return $home
}

proc keep_channel_cells {} {
    set block [ord::get_db_block]
    set joined 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
                continue
            }
            set home [channel_home $inst]
            if {$home ne ""} {
                $home addInst $inst
                incr changed
            }
        }
        incr joined $changed
        if {!$changed} {
            break
        }
    }
    puts "regions: $joined repair cells joined their channel"
}

# Read-data flops stand in the rows next to their macro's pin edge, each as near above or below
# its pin as the rows allow, and stay fixed through global placement, because the read path
# leaves no time for wire. Left to the placer they drift towards their logic and drag every
# pin's wire along the channel. Write-side flops stay free within their channel: their path
# into the macro has time to spare, and one logic cone often feeds those of several macros.
proc place_interface_flops {slack rows_per_macro} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set site [expr {round(0.48 * $scale)}]
    set placed {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set facing_south [expr {[$macro getOrient] eq "R0"}]
        set flops {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || ![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $macro || [dict exists $placed $cell]} {
                    continue
                }
                set name [[$other getMTerm] getName]
                if {([$iterm isOutputSignal] && $name eq "D") || (![$iterm isOutputSignal] && $name eq "Q")} {
                    lappend flops [list $pin_x $cell]
                    dict set placed $cell 1
                }
            }
        }

        # Rows on the pin side, nearest first
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
                continue
            }
            if {$facing_south && [$row_box yMax] <= [$box yMin]} {
                lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
            } elseif {!$facing_south && [$row_box yMin] >= [$box yMax]} {
                lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
            }
        }
        set rows [lrange [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}] 0 [expr {$rows_per_macro - 1}]]
        set cursors [lmap row $rows {expr {max([[$row getBBox] xMin], [$box xMin])}}]

        foreach item [lsort -integer -index 0 $flops] {
            lassign $item pin_x cell
            set width [[$cell getMaster] getWidth]
            set wanted [expr {(($pin_x - $width / 2) / $site) * $site}]
            set choice -1
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set x [expr {max($wanted, [lindex $cursors $index])}]
                set row_end [[[lindex $rows $index] getBBox] xMax]
                if {$x - $wanted <= $slack * $scale && $x + $width <= $row_end} {
                    set choice $index
                    break
                }
            }
            if {$choice < 0} {
                set least [tcl::mathfunc::min {*}$cursors]
                set choice [lsearch $cursors $least]
                set x [expr {max($wanted, $least)}]
            }
            set row [lindex $rows $choice]
            $cell setOrient [$row getOrient]
            $cell setLocation $x [[$row getBBox] yMin]
            $cell setPlacementStatus FIRM
            lset cursors $choice [expr {$x + $width}]
        }
    }
    puts "regions: [dict size $placed] interface flops placed at their pins"
    return [dict keys $placed]
}

# Units with a fixed place keep their flops in a region there, and their logic follows. Cells of
# a channel group stay in their channel.
proc create_unit_regions {} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    foreach unit $::floorplan_units {
        lassign $unit name x0 y0 x1 y1 patterns
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
            [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} {
                continue
            }
            if {![string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match *_mux* [$inst getName]]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        puts "regions: $members cells in $name"
        if {!$members} {
            error "regions: no cell matches the patterns of $name"
        }
    }
}

# Clock buffers whose sinks all stand in one channel join it beside them. The tree builder puts
# them outside, and their wire into the channel then slows the clock edge at the far sinks.
proc keep_clock_leaves {prefix} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}* [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set home ""
        set x 0
        set y 0
        set count 0
        foreach load [$output getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst} {
                continue
            }
            set group [$cell getGroup]
            if {$group eq "NULL" || $group ni [dict values $::channel_by_role] || ($home ne "" && $group ne $home)} {
                set home ""
                break
            }
            set home $group
            set box [$cell getBBox]
            incr x [$box xMin]
            incr y [$box yMin]
            incr count
        }
        if {$home ne "" && $count} {
            $home addInst $inst
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            incr joined
        }
    }
    puts "regions: $joined clock buffers joined their channel"
}
