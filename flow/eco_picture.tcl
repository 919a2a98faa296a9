# Pictures of the ECO's DEF: the whole block, and the area of the new cells

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set stem $::env(PICTURE_PNG)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width $::env(PICTURE_WIDTH) $stem.png

# Area of the new cells, with 40 um around it
set box {}
foreach inst [$block getInsts] {
    if {![regexp {^(eco_|u_regs\.swap_hold)} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![llength $box]} {
        set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / $scale - 40}] [expr {$y0 / $scale - 40}] [expr {$x1 / $scale + 40}] [expr {$y1 / $scale + 40}]]
puts "new cells within $area um"
save_image -area $area -width [expr {$::env(PICTURE_WIDTH) / 3}] ${stem}_new_cells.png
