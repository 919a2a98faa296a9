# Die, tracks, SRAM spine, keep-outs and pins

source flow/common.tcl
read_verilog $::env(NETLIST)
link_design hearnet
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_OUT)/floorplan_geometry.tcl

initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site CoreSite

# Tracks
# The technology's Metal1 to Metal5 pitches do not match the cells' pin grid, so every one of
# these layers gets 0.48 um across x and 0.42 um across y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM spine
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_(hist|coef|stat|resid)([0-9])[./]u_mem$} $name -> kind index]} {
        error "floorplan: macro $name has no place in the spine"
    }
    lassign [dict get $floorplan_macros $kind$index] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != [dict size $floorplan_macros]} {
    error "floorplan: placed $placed macros, the spine holds [dict size $floorplan_macros]"
}

# Keep-outs
lassign $floorplan_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach box $floorplan_hard_blockages {
    create_blockage -region $box
}
foreach box $floorplan_soft_blockages {
    create_blockage -region $box -soft
}


# Pins
proc place_pin_group {group die} {
    set names {}
    foreach pattern [dict get $group ports] {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}$matched
    }
    set pitch [dict get $group pitch]
    set layer [dict get $group layer]
    lassign $die die_x0 die_y0 die_x1 die_y1
    switch [dict get $group edge] {
        west - east {
            set first [expr {[dict get $group centre] - ([llength $names] - 1) * $pitch / 2.0}]
            set x [expr {[dict get $group edge] eq "west" ? $die_x0 : $die_x1}]
            foreach name $names {
                place_pin -pin_name $name -layer $layer -location [list $x $first] -force_to_die_boundary
                set first [expr {$first + $pitch}]
            }
        }
        south {
            set x [dict get $group start]
            foreach name $names {
                place_pin -pin_name $name -layer $layer -location [list $x $die_y0] -force_to_die_boundary
                set x [expr {$x + $pitch}]
            }
        }
        default {
            error "floorplan: no pins belong on the [dict get $group edge] edge"
        }
    }
    return [llength $names]
}

set pins 0
foreach group $floorplan_pins {
    incr pins [place_pin_group $group $floorplan_die]
}
set signal_ports [llength [$block getBTerms]]
if {$pins != $signal_ports} {
    error "floorplan: placed $pins pins of $signal_ports ports"
}

stage_output 1_floorplan
