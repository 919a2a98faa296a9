# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

source flow/common.tcl
stage_input 2_scan

# Supply nets
supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal1 straps of 3 um every 80 um drop about 5 mV from the north and south edges to the
# middle of the die at 100 mW. Their via stacks cut about a fifth of the horizontal tracks where
# they cross a channel, which the channel heights allow for.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 80.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the macros' Metal4 supply pins. A pair of 1.6 um straps every 25.2 um takes
# ten of the sixty Metal5 tracks in that pitch, under the fifth that the buses can spare.
lassign $::env(PDN_MACRO_HALO) halo_x halo_y
define_pdn_grid -name spine -macro -cells {RM_IHPSG13_1P_.*} -halo [list $halo_x $halo_y $halo_x $halo_y] \
    -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid spine -layer Metal5 -width 1.6 -pitch 25.2 -offset 6.0
add_pdn_connect -grid spine -layers {Metal4 Metal5}
add_pdn_connect -grid spine -layers {Metal5 TopMetal1}

pdngen

# Supply pins
# The block is fed only where the TopMetal1 straps meet the north and south edges, so each
# strap end gets a pin as deep as the strap is wide. Pins along the whole strap would let
# the drop analysis feed it everywhere.
set block [ord::get_db_block]
set die [$block getDieArea]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pins 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top_metal} {
                continue
            }
            set depth [expr {[$wire xMax] - [$wire xMin]}]
            foreach {edge y0 y1} [list [$die yMin] [$die yMin] [expr {[$die yMin] + $depth}] \
                                       [$die yMax] [expr {[$die yMax] - $depth}] [$die yMax]] {
                if {[$wire yMin] <= $y0 && [$wire yMax] >= $y1} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $top_metal [$wire xMin] $y0 [$wire xMax] $y1
                    $pin setPlacementStatus FIRM
                    incr pins
                }
            }
        }
    }
    puts "supply pins: $pins on $name"
    if {$pins == 0} {
        error "pdn: no TopMetal1 strap of $name reaches the die edge"
    }
}

stage_output 3_pdn
