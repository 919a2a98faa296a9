# Constraints of each mode read against the views' netlist, for tests/check_views.py

source flow/common.tcl
read_verilog $::env(VIEWS_CHECK_NETLIST)
link_design hearnet

foreach sdc $::env(VIEWS_CHECK_SDC) {
    set mode [regsub {^hearnet_(\w+)\.sdc$} [file tail $sdc] {\1}]
    puts "check: read $sdc"
    if {[catch {read_sdc -mode $mode $sdc} message]} {
        puts "check: error $message"
    }
    puts "check: done $sdc"
}
