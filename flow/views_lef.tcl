# Abstract of the routed block for the chip's floorplan and router

source flow/common.tcl
read_db $::env(VIEWS_DB)

set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

# TopMetal1 straps
# The abstract closes every layer in use over the whole die, TopMetal1 too, which would bury the
# supply pins and bar the chip from the gaps between our straps. We replace that layer's
# obstruction with the straps themselves, cut back where a pin ends them.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set units [$block getDbUnitsPerMicron]
set pins {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_metal} {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top_metal} {
                continue
            }
            set x0 [$wire xMin]
            set y0 [$wire yMin]
            set x1 [$wire xMax]
            set y1 [$wire yMax]
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$px1 <= $x0 || $px0 >= $x1 || $py1 <= $y0 || $py0 >= $y1} {
                    continue
                }
                if {$py0 <= $y0} {
                    set y0 [expr {max($y0, $py1)}]
                } elseif {$py1 >= $y1} {
                    set y1 [expr {min($y1, $py0)}]
                }
            }
            if {$y1 > $y0} {
                lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                    [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
            }
        }
    }
}
if {![llength $pins] || ![llength $straps]} {
    error "views: no TopMetal1 supply pins or straps in $::env(VIEWS_DB)"
}

set in [open $lef.raw]
set text [read $in]
close $in
set obstruction {(\n  OBS\n(?:(?!  END\n).*\n)*?    LAYER TopMetal1 ;\n)((?:     RECT [^\n]*\n)+)}
if {![regsub $obstruction $text "\\1[join $straps \n]\n" text]} {
    error "views: no TopMetal1 obstruction in the abstract"
}
set out [open $lef w]
puts -nonewline $out $text
close $out
file delete $lef.raw
puts "views: abstract with [llength $pins] TopMetal1 supply pins and [llength $straps] straps as obstruction"
