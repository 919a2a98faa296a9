# Settings and options of laypnr that OpenROAD lacks, sourced by flow/common.tcl

# Repair also buffers nets against crosstalk from switching neighbours, which no sign-off limit
# asks for and which costs thousands of buffers at this size. Setup repair otherwise stops at the
# worst end when that cannot be met, and leaves the ends within reach.
proc layout_tool_settings {} {
    set_signoff_parts -noise_cures 0
    set_opt_config -close_reachable 1
}

# The tree builder spends skew on data paths unless -max_skew bounds it. With -latency_as_skew
# it builds the SRAM advance, given as set_clock_latency on their clock pins, into the tree.
set layout_cts_options {-max_skew 0.2 -latency_as_skew}

# Extraction reaches timing only with -for_timing, or through a SPEF written and read again.
set layout_extract_options {-for_timing}

# Timing repair on the detailed routes, which reroutes and extracts after each round. Its own
# extraction prices only the nets near a bare limit exactly, and the others about 2% off, so
# every net is extracted exactly. Its slew and load repair still mends only what breaks a bare
# limit, whatever the margin (layout run 35), so flow/route.tcl repairs the margin on its own.
proc repair_routed {setup_margin hold_margin design_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact] \
        -design_args [list -slew_margin $design_margin -cap_margin $design_margin]
}
