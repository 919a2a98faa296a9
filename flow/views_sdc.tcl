# Stand-alone constraints of each mode, with the port budgets tied to a register clock pin

source flow/common.tcl
read_db $::env(VIEWS_DB)
set corners $::env(VIEWS_CORNERS)
foreach corner $corners {
    if {$corner ne "slow"} {
        foreach lib $::env(VIEWS_LIBS_$corner) {
            read_liberty $lib
        }
    }
}

# Modes and corners
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach corner $corners {
    read_spef -name $corner $::env(VIEWS_SPEF_$corner)
}
# The typical corner joins only after the reference pins are chosen, so that they are chosen at
# the slow and fast corners, as the clock report's are.
set signed [lsearch -all -inline -not $corners typ]
foreach mode {func shift} {
    foreach corner $signed {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
    }
}

proc arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "views: no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2}]
}

set chosen {}

foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set source $::env(SDC_[string toupper $mode])
    set in [open $source]
    set lines [split [read -nonewline $in] \n]
    close $in

    # Reference pins
    # at_mean_arrival takes the register clock pin whose arrival lies nearest the mean at every
    # corner at once, so one pin serves the whole mode.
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
            lappend chosen [list $mode $clock $pin]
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

# Mean arrival and reference pin arrival at every corner
foreach mode {func shift} {
    foreach corner $corners {
        if {$corner ni $signed} {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
        }
    }
}
set figures [open $::env(VIEWS_ARRIVALS) w]
puts $figures "# mode\tclock\tscene\tmean\treference\tpin"
foreach item $chosen {
    lassign $item mode clock pin
    set_mode $mode
    foreach scene [lmap corner $corners {string cat ${mode}_ $corner}] {
        puts $figures [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $mode $clock $scene \
            [mean_clock_arrival $clock $scene] [arrival $pin $scene $clock] [get_full_name $pin]]
    }
}
close $figures
