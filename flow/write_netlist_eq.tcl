# Verilog netlist of a layout database, for the equivalence check

source flow/common.tcl
read_db $::env(LAYOUT_DB)

# Physical-only cells
# Fill, decap and antenna cells carry no logic, and some of them have no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
