# Loads and slews of the routed block at sign-off's slow extraction, for electrical_margin.py

source flow/common.tcl
read_db $::env(MARGIN_DB)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Parasitics
# Nominal extraction with every capacitance scaled by MARGIN_CAP, as sign-off times the slow corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal [file rootname $::env(MARGIN_OUT)]_nominal.spef
set slow [file rootname $::env(MARGIN_OUT)]_slow.spef
write_spef $nominal
exec python3 flow/views_spef.py $nominal $slow --factor $::env(MARGIN_CAP) \
    --note "capacitance $::env(MARGIN_CAP) times nominal, for the electrical margin"
read_spef $slow

set out [open $::env(MARGIN_OUT) w]
puts $out "# kind\tpin\tcell\tvalue"

# Loads of every driver
foreach net [get_nets -hierarchical *] {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
        continue
    }
    with_output_to_variable text {report_net -digits 5 $net}
    if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
        error "margin: no capacitance for [get_full_name $net]"
    }
    puts $out "load\t[get_full_name $driver]\t[get_property [get_cells -of_objects $driver] ref_name]\t$load"
}

# Slews of every input pin
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    puts $out "slew\t[get_full_name $pin]\t[get_property [get_cells -of_objects $pin] ref_name]\t$slew"
}
close $out
