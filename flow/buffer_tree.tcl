# Buffer trees for the wide nets that no clock tree covers, sourced by place.tcl

proc pin_location {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Cuts {x y pin} items into clusters of nearly equal size, each cut across the longer side
proc split_clusters {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $items] * double($first) / $count)}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [split_clusters [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centre_of {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# One level of buffers over the given items. Loads inside a placement region get their own
# clusters, and their buffer joins that region's group, so that legalisation keeps it beside them.
proc buffer_level {items fanout cell prefix by_group} {
    set parts {}
    foreach item $items {
        set group [expr {$by_group ? [[[sta::sta_to_db_pin [lindex $item 2]] getInst] getGroup] : "NULL"}]
        dict lappend parts $group $item
    }
    set next {}
    dict for {group members} $parts {
        set count [expr {([llength $members] + $fanout - 1) / $fanout}]
        foreach cluster [split_clusters $members $count] {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $cluster {lindex $item 2}] \
                -location [centre_of $cluster] -buffer_name $prefix -net_name $prefix]
            set inst [sta::sta_to_db_inst $buffer]
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            set input [sta::db_to_sta_pin [$inst findITerm A]]
            lappend next [concat [pin_location $input] [list $input]]
        }
    }
    return $next
}

# Every load sits the same number of levels below the driver, and the top level is one buffer.
proc build_buffer_tree {driver_pin prefix fanout leaf_cell trunk_cell} {
    set net [get_nets -of_objects [get_pins $driver_pin]]
    set items {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend items [concat [pin_location $pin] [list $pin]]
        }
    }
    if {![llength $items]} {
        error "buffer tree: $driver_pin drives no load"
    }
    set loads [llength $items]
    set items [buffer_level $items $fanout $leaf_cell ${prefix}_leaf 1]
    set buffers [llength $items]
    set levels 1
    while {[llength $items] > 1} {
        set items [buffer_level $items $fanout $trunk_cell ${prefix}_trunk 0]
        incr buffers [llength $items]
        incr levels
    }
    puts "buffer tree: $driver_pin drives $loads loads through $levels levels of $buffers buffers"
}

# Tree cells are kept from later repairs, which would strip them and buffer the net again as a chain.
proc keep_buffer_trees {prefixes} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach prefix $prefixes {
            if {[string match ${prefix}_* [$inst getName]]} {
                set_dont_touch [sta::db_to_sta_inst $inst]
                incr kept
                break
            }
        }
    }
    puts "buffer tree: $kept cells kept"
}
