# Picture of the SRAMs and of the cells whose names match PICTURE_KEEP, with the wires of the
# nets listed in PICTURE_NETS if given

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set kept_nets {}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set handle [open $::env(PICTURE_NETS)]
    foreach name [split [read $handle] \n] {
        if {$name ne ""} {
            dict set kept_nets $name 1
        }
    }
    close $handle
}

# Display controls need the GUI, so what the picture leaves out is taken out of this session
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp $::env(PICTURE_KEEP) [$inst getName]]} {
        incr kept
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "picture: $kept cells and [dict size $kept_nets] nets kept"
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
