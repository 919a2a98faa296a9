# Timing of the rehearsal's new logic at sign-off's own extraction: the worst setup at the slow
# corner and the worst hold at the fast corner, in both modes, of the paths into the hold-wait
# flag (through its D pin, the one load of net hold_wait_next) and out of it (through its Q pin). The database is the rehearsal's
# routed one; FLAG_SPEF_SLOW and FLAG_SPEF_FAST name sign-off's SPEF files of it. A slack under
# FLAG_MIN_SLACK (0 ns unless given) fails.

source flow/common.tcl
read_db $::env(FLAG_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
read_spef -name slow $::env(FLAG_SPEF_SLOW)
read_spef -name fast $::env(FLAG_SPEF_FAST)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef fast
}
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

set min_slack [expr {[info exists ::env(FLAG_MIN_SLACK)] ? $::env(FLAG_MIN_SLACK) : 0.0}]
set failed 0
if {[get_nets -quiet hold_wait_next] eq ""} {
    error "flag timing: net hold_wait_next, the flag's D input, is not in the database"
}
set loads [get_pins -quiet -of_objects [get_nets hold_wait_next] -filter "direction == input"]
if {[llength $loads] != 1} {
    error "flag timing: net hold_wait_next has [llength $loads] loads, not the flag's D alone"
}
set flag [get_full_name [get_cells -of_objects $loads]]
puts "flag timing: the flag is $flag"
foreach {side through} [list into [get_pins $flag/D] out_of [get_pins $flag/Q]] {
    foreach {check scene} {max func_slow min func_fast max shift_slow min shift_fast} {
        set paths [find_timing_paths -through $through -path_delay $check -sort_by_slack \
            -group_path_count 1 -scenes $scene]
        if {![llength $paths]} {
            error "flag timing: no $check path through [get_full_name $through] in $scene"
        }
        set slack [get_property [lindex $paths 0] slack]
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        puts [format "flag timing: %-7s %-5s %-10s %8.3f ns through %s" $side $kind $scene $slack [get_full_name $through]]
        if {$slack < $min_slack} {
            puts [format "flag timing: MISS %s %s in %s, %.3f ns under %.3f ns" $side $kind $scene $slack $min_slack]
            set failed 1
        }
        if {$scene eq "func_slow" || $scene eq "func_fast"} {
            report_checks -through $through -path_delay $check -scenes $scene -digits 3 \
                -fields {fanout cap slew} -format full_clock_expanded
        }
    }
}
if {$failed} {
    error "flag timing: a path of the flag misses"
}
puts "flag timing: every path into and out of the flag has setup and hold slack of $min_slack ns or more"
