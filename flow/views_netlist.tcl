# Netlist of the routed block, fill cells left out

source flow/common.tcl
read_db $::env(VIEWS_DB)

# Fill cells carry no logic and only supply pins, and the chip's simulation and timing
# libraries need no model of them.
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill [$master getName]
        }
    }
}
write_verilog -remove_cells $fill $::env(VIEWS_VERILOG)
puts "views: netlist without [llength $fill] fill masters"
