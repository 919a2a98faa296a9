# Stand-alone constraints of each mode, with the port budgets tied to a register clock pin

source flow/common.tcl
read_db $::env(VIEWS_DB)
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}

# Modes and corners
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
read_spef -name slow $::env(VIEWS_SPEF_SLOW)
read_spef -name fast $::env(VIEWS_SPEF_FAST)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef fast
}

proc arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "views: no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2}]
}

set figures [open $::env(VIEWS_ARRIVALS) w]
puts $figures "# mode\tclock\tscene\tmean\treference\tpin"

foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set source $::env(SDC_[string toupper $mode])
    set in [open $source]
    set lines [split [read -nonewline $in] \n]
    close $in

    # Reference pins
    # at_mean_arrival takes the register clock pin whose arrival lies nearest the mean at both
    # corners at once, so one pin serves the whole mode.
    set budgets {}
    set objects {}
    foreach line $lines {
        if {[regexp {^set (\w+) (\[get_ports .+\])$} $line -> name query]} {
            dict set objects $name $query
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
            set options [at_mean_arrival $clock]
            if {[dict get $options -clock] ne $clock || ![dict exists $options -reference_pin]} {
                error "views: no reference pin for $clock in mode $mode"
            }
            set pin [dict get $options -reference_pin]
            set pin_name [get_full_name $pin]
            dict set budgets $name "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
            foreach scene [list ${mode}_slow ${mode}_fast] {
                puts $figures [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $mode $clock $scene \
                    [mean_clock_arrival $clock $scene] [arrival $pin $scene $clock] $pin_name]
            }
        }
    }
    if {![dict size $budgets]} {
        error "views: $source has no port budget from at_mean_arrival"
    }

    # Constraints
    # The source line, the helper's calls and the port lists held in variables go, and every
    # use of them is spelled out, so that a timer without Tcl variables reads the file too.
    set out [open $::env(VIEWS_SDC_DIR)/hearnet_$mode.sdc w]
    puts $out "# Written by flow/views_sdc.tcl from $source for the routed block"
    foreach line $lines {
        if {[string match "source */sdc.tcl" $line]} {
            puts $out "# The trees are built, and each budget counts from the register clock pin nearest the mean."
            puts $out "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^set (\w+) } $line -> name] && ([dict exists $budgets $name] || [dict exists $objects $name])} {
            continue
        }
        dict for {name budget} $budgets {
            set line [string map [list "{*}\$$name" $budget] $line]
        }
        dict for {name query} $objects {
            set line [regsub "\\\$$name\\M" $line [string map {\\ \\\\ & \\&} $query]]
        }
        if {[regexp {\$\w+\M|at_mean_arrival} [regsub -all {\{[^{}]*\}} $line {}]]} {
            error "views: line of $source left with a variable: $line"
        }
        puts $out $line
    }
    close $out
}
close $figures
