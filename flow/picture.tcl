# Pictures of a stage's DEF, drawn by OpenROAD: the grid, then the cells alone

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set stem $::env(PICTURE_PNG)
set width $::env(PICTURE_WIDTH)

save_image -width $width ${stem}_grid.png

# Display controls need the GUI, so the supply wires are taken out of this session instead
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width $width $stem.png
