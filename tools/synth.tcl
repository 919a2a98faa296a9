# Synthesis of hearnet, run by tools/tools.mk
#
# Inputs come from the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT (folder),
# SYNTH_LIBS (standard cells first, since the first file sets the units), TECH_LEF, SYNTH_THREADS,
# and optionally SYNTH_DEFINES (NAME=VALUE words).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Scan flops are swapped in after the floorplan, so synthesis must not take them for enable flops.
# The clock gates stand in the RTL and are kept, none is inferred.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL stays under its own name and polarity, so that the
# sign-off register check and the scan swap can find it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Kit cells of the wrappers
# Clock gates and clock muxes stand in the RTL as kit cells named u_cell. They stay as written,
# even a gate whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

# Inner stages guide the equivalence checker and leave the netlist as it is.
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)]} {
    lappend stage_options -stages $::env(SYNTH_STAGES)
}
synthesize -effort medium {*}$stage_options

# Results
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_design_area
report_cell_usage -flat
report_checks -path_count 5 -format end
report_wns
report_tns
