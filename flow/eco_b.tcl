# Hear-Net B hold ECO on the routed database, timed at the corners' extraction that sign-off takes

source flow/common.tcl
read_db $::env(B_ECO_START)
layout_tool_settings
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(FLOW_OUT)/floorplan_geometry.tcl
source flow/regions.tcl
find_channel_groups
source flow/tree.tcl
source flow/hold.tcl
start_hold_list 7_route $::env(B_ECO_HOLD_LIST)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Sign-off parasitics
# The route stage times hold on the nominal extraction, where the miss at u_stat0's address does
# not show. Here each corner is timed as sign-off does, with the nominal capacitance scaled by
# B_ECO_CAP_SLOW and B_ECO_CAP_FAST, and scenes named with the suffix given.
# A touch-up pass (B_ECO_SPEF_DIR set) takes the sign-off run's own extraction of its start
# database for the first timing instead, as slow.spef and fast.spef in that folder.
proc read_signoff_parasitics {suffix} {
    if {$suffix eq "" && [info exists ::env(B_ECO_SPEF_DIR)] && $::env(B_ECO_SPEF_DIR) ne ""} {
        foreach corner {slow fast} {
            read_spef -name $corner$suffix $::env(B_ECO_SPEF_DIR)/$corner.spef
        }
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set nominal $::env(FLOW_OUT)/eco_nominal$suffix.spef
        write_spef $nominal
        foreach corner {slow fast} factor [list $::env(B_ECO_CAP_SLOW) $::env(B_ECO_CAP_FAST)] {
            set spef $::env(FLOW_OUT)/eco_$corner$suffix.spef
            exec python3 flow/views_spef.py $nominal $spef --factor $factor \
                --note "capacitance $factor times nominal, for the hold ECO"
            read_spef -name $corner$suffix $spef
        }
    }
    foreach mode {func shift} {
        define_scene ${mode}_slow$suffix -mode $mode -liberty $::env(SLOW_LIBS) -spef slow$suffix
        define_scene ${mode}_fast$suffix -mode $mode -liberty $::env(FAST_LIBS) -spef fast$suffix
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set ::hold_scenes [list func_slow$suffix func_fast$suffix shift_slow$suffix shift_fast$suffix]
}

proc report_scene_slacks {} {
    foreach scene $::hold_scenes {
        report_checks -path_delay max -scene $scene -group_path_count 3 -format end
        report_checks -path_delay min -scene $scene -group_path_count 3 -format end
    }
}

foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
read_signoff_parasitics ""
report_scene_slacks

# Ends under the margin
set margin $::env(B_ECO_HOLD_MARGIN)
set misses [hold_misses $margin]
puts "eco: [dict size $misses] ends under $margin ns of hold"
route_adjustments
global_route -start_incremental

# Room for the new cells
# A new cell takes the place of the nearest run of abutting decap and fill cells that is wide
# enough for it, within the region of its group, or outside every region for a cell without
# one. A decap beside a cell placed after the route can break Metal1 spacing (M1.b), so a decap
# that would touch the new cell goes too, and the gaps are filled again with fill cells alone.
set fillers {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
foreach row [dict keys $fillers] {
    dict set fillers $row [lsort -integer -index 0 [dict get $fillers $row]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set search [expr {round($::env(B_ECO_SEARCH) * $scale)}]

proc region_boxes {regions} {
    set boxes {}
    foreach region $regions {
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc find_room {x y master group} {
    set width [$master getWidth]
    set height [$master getHeight]
    if {$group ne "NULL"} {
        set allowed [region_boxes [list [$group getRegion]]]
        set barred {}
    } else {
        set allowed {}
        set barred [region_boxes [[ord::get_db_block] getRegions]]
    }
    set best {}
    set best_distance 1e12
    dict for {row cells} $::fillers {
        if {abs($row + $height / 2 - $y) > $::search} {
            continue
        }
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $cells $first] start end
            set last $first
            while {$end - $start < $width && $last + 1 < $count} {
                lassign [lindex $cells [expr {$last + 1}]] next_start next_end
                if {$next_start != $end} {
                    break
                }
                set end $next_end
                incr last
            }
            set spare [expr {$end - $start - $width}]
            if {$spare < 0 || $spare == $::site_width} {
                continue
            }
            set right [expr {$start + $width}]
            set top [expr {$row + $height}]
            set fits [expr {![llength $allowed]}]
            foreach box $allowed {
                lassign $box x0 y0 x1 y1
                if {$start >= $x0 && $right <= $x1 && $row >= $y0 && $top <= $y1} {
                    set fits 1
                }
            }
            foreach box $barred {
                lassign $box x0 y0 x1 y1
                if {$start < $x1 && $right > $x0 && $row < $y1 && $top > $y0} {
                    set fits 0
                }
            }
            set distance [expr {abs($start + $width / 2 - $x) + abs($row + $height / 2 - $y)}]
            if {$fits && $distance < $best_distance} {
                set best_distance $distance
                set best [list $start $row $first $last]
            }
        }
    }
    if {![llength $best]} {
        error "eco: no room for [$master getName] within $::env(B_ECO_SEARCH) um of ([expr {double($x) / $::scale}], [expr {double($y) / $::scale}])"
    }
    lassign $best start row first last
    set cells [dict get $::fillers $row]
    if {$first > 0} {
        lassign [lindex $cells [expr {$first - 1}]] left_start left_end left
        if {$left_end == $start && [string match sg13g2_decap_* [[$left getMaster] getName]]} {
            incr first -1
        }
    }
    lassign [lindex $cells $last] - last_end
    if {$last + 1 < [llength $cells] && $last_end == $start + $width} {
        lassign [lindex $cells [expr {$last + 1}]] right_start - right
        if {$right_start == $last_end && [string match sg13g2_decap_* [[$right getMaster] getName]]} {
            incr last
        }
    }
    dict set ::fillers $row [lreplace $cells $first $last]
    return [list $start $row [lmap cell [lrange $cells $first $last] {lindex $cell 2}]]
}

# Delay cells
# Each end gets one delay cell in front of its pin, placed by the pin. A cell that drives an SRAM
# pin joins that SRAM's channel, any other the group of its load.
set before [instance_names]
set new {}
set touched {}
set removed {}
dict for {endpoint scenes} $misses {
    set pin [get_pins $endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    puts "eco: $endpoint under the margin in [join $scenes ,]"
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set touched [[$iterm getNet] getName] 1
    set buffer [insert_buffer -buffer_cell $::env(B_ECO_HOLD_CELL) -load_pins $pin \
        -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
        -buffer_name hold_eco -net_name hold_eco]
    set inst [sta::sta_to_db_inst $buffer]
    set load [$iterm getInst]
    set group [expr {[[$load getMaster] isBlock] ? [channel_of_macro $load] : [$load getGroup]}]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    lassign [find_room $x $y [$inst getMaster] $group] start row cells
    set orient [[lindex $cells 0] getOrient]
    foreach cell $cells {
        dict incr removed [[$cell getMaster] getName]
        odb::dbInst_destroy $cell
    }
    $inst setOrient $orient
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
    dict set touched [[[$inst findITerm X] getNet] getName] 1
    dict set new $inst 1
}
dict for {master count} $removed {
    puts "eco: $count $master removed"
}

# Place the new cells
# Every other cell is locked, so that legalisation can move only the delay cells.
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $new $inst]} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
dict for {inst _} $new {
    lassign [$inst getLocation] x y
    puts [format "eco: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
}
filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
supply_connections
check_placement

# Route the touched nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/7_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
check_placement
record_hold_cells $before [dict keys $new] $misses
puts "eco: [dict size $new] delay cells added on [dict size $touched] nets"
stage_output 7_route

# Checks on the routed ECO
check_antennas
read_signoff_parasitics _routed
report_scene_slacks
set left [hold_misses 0.0]
puts "eco: [dict size $left] ends miss hold after the ECO"
if {[dict size $left]} {
    error "eco: hold still missed at [join [dict keys $left] {, }]"
}
# A delay cell must not cost a padded end its setup: the ends' setup at the slow corner, on the
# routed extraction, must not be negative.
set late {}
dict for {endpoint scenes} $misses {
    foreach scene {func_slow_routed shift_slow_routed} {
        with_output_to_variable report {report_checks -path_delay max -to [get_pins $endpoint] \
            -scene $scene -format end}
        foreach line [split $report \n] {
            if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
                puts [format "eco: %s setup %.3f ns in %s" $endpoint $slack $scene]
                if {$slack < 0} {
                    lappend late $endpoint
                }
            }
        }
    }
}
if {[llength $late]} {
    error "eco: setup missed at [join [lsort -unique $late] {, }]"
}
foreach name [dict keys $touched] {
    report_check_types -max_slew -max_capacitance -net [get_nets $name] -verbose \
        -scenes [list func_slow_routed func_fast_routed]
}
dict for {endpoint scenes} $misses {
    report_checks -path_delay min -to [get_pins $endpoint] -scene func_fast_routed
    report_checks -path_delay max -to [get_pins $endpoint] -scene func_slow_routed
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
