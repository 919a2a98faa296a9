# Hear-Net B sign-off limits, from the specification: release 1.1's function at the
# specification's outline of about 1.3:1.

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 65,000 cells at TAPS 8 (corrected at first synthesis); this is the
# ceiling, twice that.
cells = 130000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# Port budgets by interface and mode
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["coef_ready"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and swap latency, from the testbench's workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_swap_latency_cycles"
max = 18

# Outline from 62% utilisation, the area of the release 1.0 outline within half a percent,
# as a rectangle of about 1.3:1 (width over height)
[[goal]]
figure = "die_area_um2"
min = 3489000
max = 3524000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
