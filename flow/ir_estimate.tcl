# Static IR drop of a placed database, with the power spread over the standard cells by area and
# shared evenly by the SRAMs, to judge a floorplan's grid before there is activity to time. The
# layer resistances are those of sign-off's drop check.

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0
                      Metal4 0.103 Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0

# Powers
set cells {}
set macros {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set density [expr {$::env(IR_CELL_WATTS) / $area}]
foreach inst $cells {
    set master [$inst getMaster]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_SRAM_WATTS) / [llength $macros]}]
}

foreach net {VDD VSS} {
    analyze_power_grid -net $net
}
