# hearnet sign-off configuration

include = "signoff/hearnet.limits.toml"
design = "design.json"

# A frozen copy of a run can be judged with -D flow=FOLDER -D synth=FOLDER.
[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/hearnet.v"
def = "$flow/7_route.def"
gds = "$flow/hearnet.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hearnet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hearnet_shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_ring tree to the clk_line tree"
