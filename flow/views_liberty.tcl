# Timing model of the routed block in one mode at one corner

source flow/common.tcl
read_db $::env(VIEWS_DB)

# Constraints
# write_timing_model counts a port's driving cell into every arc from that port, so the model
# is written from a copy of the constraints without set_driving_cell.
set in [open $::env(VIEWS_SDC)]
set lines [split [read -nonewline $in] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
    error "views: $::env(VIEWS_SDC) has no set_driving_cell to leave out"
}
set out [open $::env(VIEWS_MODEL_SDC) w]
puts $out [join $kept \n]
close $out
read_sdc $::env(VIEWS_MODEL_SDC)

# The parasitics come after every set_load, which the timer would otherwise apply wrongly.
read_spef $::env(VIEWS_SPEF)

set name hearnet_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER)
write_timing_model -library_name $name -cell_name hearnet $::env(VIEWS_LIBERTY)
report_checks -path_delay min_max -format end -group_path_count 3
